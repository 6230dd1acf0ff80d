module latency_monitor;

  // the testbench keeps its largest record latency also in runs with a reset, where it prints none, since a record
  // of such a run may be lost. check-latency takes it only where every record is certain and received
  final begin
    $display("FIGURE record_latency_chips_all %0d", fdpch_tb.max_latency_chips);
  end

endmodule

bind fdpch_tb latency_monitor u_latency_monitor ();
