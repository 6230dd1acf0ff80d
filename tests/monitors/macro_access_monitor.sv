`ifndef MONITOR_CORE
`define MONITOR_CORE fdpch_tb.dut
`endif

module macro_access_monitor;

  localparam int MACROS = 7;

  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] write;
  logic [MACROS-1:0] macro_read;
  logic [MACROS-1:0] macro_write;

  // wrapper pins of each sram_sp, in the order of the names below
  assign enable[0] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank0.enable;
  assign enable[1] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank1.enable;
  assign enable[2] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank2.enable;
  assign enable[3] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank3.enable;
  assign enable[4] = `MONITOR_CORE.u_channel_est.u_path_table.enable;
  assign enable[5] = `MONITOR_CORE.u_combiner.u_psum.enable;
  assign enable[6] = `MONITOR_CORE.u_sir_unit.u_user_state.enable;

  assign write[0] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank0.write;
  assign write[1] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank1.write;
  assign write[2] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank2.write;
  assign write[3] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank3.write;
  assign write[4] = `MONITOR_CORE.u_channel_est.u_path_table.write;
  assign write[5] = `MONITOR_CORE.u_combiner.u_psum.write;
  assign write[6] = `MONITOR_CORE.u_sir_unit.u_user_state.write;

  assign macro_read[0] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank0.macro_read;
  assign macro_read[1] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank1.macro_read;
  assign macro_read[2] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank2.macro_read;
  assign macro_read[3] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank3.macro_read;
  assign macro_read[4] = `MONITOR_CORE.u_channel_est.u_path_table.macro_read;
  assign macro_read[5] = `MONITOR_CORE.u_combiner.u_psum.macro_read;
  assign macro_read[6] = `MONITOR_CORE.u_sir_unit.u_user_state.macro_read;

  assign macro_write[0] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank0.macro_write;
  assign macro_write[1] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank1.macro_write;
  assign macro_write[2] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank2.macro_write;
  assign macro_write[3] = `MONITOR_CORE.u_sample_buffer.u_sbuf_bank3.macro_write;
  assign macro_write[4] = `MONITOR_CORE.u_channel_est.u_path_table.macro_write;
  assign macro_write[5] = `MONITOR_CORE.u_combiner.u_psum.macro_write;
  assign macro_write[6] = `MONITOR_CORE.u_sir_unit.u_user_state.macro_write;

  string names [MACROS] = '{
    "u_sample_buffer.u_sbuf_bank0",
    "u_sample_buffer.u_sbuf_bank1",
    "u_sample_buffer.u_sbuf_bank2",
    "u_sample_buffer.u_sbuf_bank3",
    "u_channel_est.u_path_table",
    "u_combiner.u_psum",
    "u_sir_unit.u_user_state"
  };

  longint unsigned cycles;
  longint unsigned reads [MACROS];
  longint unsigned writes [MACROS];
  longint unsigned both [MACROS];
  longint unsigned idle [MACROS];
  longint unsigned unknown [MACROS];

  initial begin
    cycles = 0;
    foreach (reads[index]) begin
      reads[index] = 0;
      writes[index] = 0;
      both[index] = 0;
      idle[index] = 0;
      unknown[index] = 0;
    end
  end

  // the values that the macros sample at this edge
  always @(posedge fdpch_tb.clk_core) begin
    cycles++;
    for (int index = 0; index < MACROS; index++) begin
      if ($isunknown({enable[index], write[index], macro_read[index], macro_write[index]})) begin
        unknown[index]++;
      end else if (!enable[index]) begin
        idle[index]++;
      end else if (macro_read[index] && macro_write[index]) begin
        both[index]++;
      end else if (macro_write[index]) begin
        writes[index]++;
      end else if (macro_read[index]) begin
        reads[index]++;
      end else begin
        unknown[index]++;
      end
    end
  end

  final begin
    $display("ACCESS cycles %0d period_ns %0.4f", cycles, fdpch_tb.period_ns);
    for (int index = 0; index < MACROS; index++) begin
      $display("ACCESS %s reads %0d writes %0d both %0d idle %0d unknown %0d", names[index], reads[index],
               writes[index], both[index], idle[index], unknown[index]);
    end
  end

endmodule
