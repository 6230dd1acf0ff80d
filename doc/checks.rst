Own checks
==========

The sign-off command judges the function, timing and layout of ``fdpch``,
but it does not trace the scan chains, does not simulate the block from an
unknown state and does not measure every target of the specification. The
checks below cover those. Each is a make target in ``checks.mk``, prints its
result in one line ``FIGURE name value`` and exits with an error when the
design misses its limit. A check that cannot run fails too, whether a file
or a report section is missing, a line cannot be read, or a tool crashes or
times out. ``make -k own-checks`` runs them all, with four threads where a
tool takes more.

Inputs
------

The checks read the final layout of the level that ``LEVEL`` names
(``fdpch`` by default, or ``fdpch480``) in ``build/LEVEL``. Any of them can
be pointed at an earlier stage, such as
``CHECK_DEF=build/fdpch/pnr/fdpch.placed.def``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Contents
   * - ``CHECK_NETLIST``
     - ``build/LEVEL/pnr/LEVEL.final.v``
     - scan-stitched gate-level netlist
   * - ``CHECK_DEF``
     - ``build/LEVEL/pnr/final.def``
     - layout
   * - ``CHECK_GDS``
     - ``build/LEVEL/pnr/final.gds``
     - merged GDS, top cell ``CHECK_GDS_TOP`` (the level's top)
   * - ``CHECK_SPEF``
     - ``build/LEVEL/pnr/LEVEL.spef``
     - parasitics for the clock check, with ``CORNER`` in the name standing
       for ``slow``, ``fast`` or ``typ``

Limits
------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Passes at
     - Reads
   * - ``check-scan``
     - ``scan_chains_failing``
     - 0
     - netlist
   * - ``check-chain-balance``
     - chain lengths and their spread
     - a spread of 1 flop at most
     - netlist
   * - ``check-xprop``
     - ``unknown_control_outputs``
     - 0
     - RTL, synthesized netlist, netlist
   * - ``check-utilization``
     - ``utilization_pct``
     - 50.5 to 52
     - DEF
   * - ``check-hold-area``
     - ``hold_buffer_area_pct``
     - under 8
     - DEF
   * - ``check-offlist``
     - ``offlist_instances``
     - 0
     - netlist, DEF
   * - ``check-tm2``
     - ``tm2_br_violations``
     - 0
     - GDS
   * - ``check-clocks``
     - ``clock_slew_ps_MODE_CORNER``
     - the SDC's clock-path limit at every corner, and 150 ps at the
       typical corner, in every mode of the level
     - DEF, SDC, Liberty
   * - ``check-input-wait``, ``check-input-wait-synth``
     - ``input_wait_mismatches``
     - 0
     - RTL, synthesized netlist
   * - ``check-digests``
     - ``port_digest_mismatches``
     - 0
     - RTL, ``tests/cases/port_digests/LEVEL.txt``
   * - ``check-fast-grade`` (``fdpch480``)
     - ``fast_grade_failing_cases``, ``fast_passes_per_symbol``,
       ``fast_record_latency_chips``
     - 0 failing cases, 96 passes, at most 640 chips
     - RTL, ``tests/cases_fast``
   * - ``check-netlist-digest`` (``fdpch``)
     - sha256 of the synthesized netlist
     - equal to the committed digest, ``flow/levels/fdpch.netlist.sha256``
     - synthesized netlist
   * - ``check-apb-abort``
     - ``abort_mismatches``, ``abort_cut_waiting``
     - 0 mismatches, at least three quarters of the rounds cut while their
       write waits
     - RTL
   * - ``check-latency``
     - ``record_latency_chips`` and ``refused_cycles_total`` of each storm
       and timing change run
     - every run passes the testbench, and its latency plus its refused
       cycles in chips is at most 640 chips
     - RTL, the storm and timing change cases of the level's folder
   * - ``check-four-channels`` (``fdpch``)
     - ``record_latency_chips`` and ``refused_cycles_total`` of each case of
       ``tests/cases/four_channels``
     - every case passes the four-channel bench, and its latency plus its
       refused cycles in chips is at most 640 chips (``wait_gate`` a listed
       miss)
     - RTL at four channels
   * - ``check-mbist-faults``
     - ``model_mismatches``, ``mbist_faults_missed``
     - 0, and a clean self-test with every fail bit clear
     - RTL, the macro models in ``tests/mbist``
   * - ``check-spares``
     - ``spare_groups``, ``spare_reach_um``, ``spare_connected_unlisted``
     - every spare of the level's table in place, at least 16 groups,
       every row within 400 um, 0 connected spares left off the list
     - DEF, the level's spare table, ``flow/spares_used.txt``
   * - ``check-metal-eco``
     - cells moved, ``nets_rerouted``, the spare figures,
       ``held_layers_changed``, ``masks_to_remake``
     - 0 cells moved, no net outside the change's list touched, 0 held
       layers changed, router and antenna checks clean
     - routed database, GDS and DEF of the base and of the trial
   * - ``check-base``
     - ``layout_digest_differences``
     - 0
     - GDS, DEF, the digest given as ``BASE_DIGEST``
   * - ``check-masks``
     - ``held_layers_changed``, ``masks_to_remake``
     - 0 held layers changed, the masks listed
     - GDS and DEF of the change, the digest of its base

Scan shift
----------

``scripts/scan_chains.py`` walks each chain backwards from ``scan_out[i]``,
through buffers and inverters, from ``Q`` to ``SCD`` of every scan flop,
until it reaches a port. The number of flops passed is the chain's length.
It fails when a chain ends anywhere but ``scan_in[i]`` or when a scan flop
lies on no chain, and otherwise hands the lengths to the bench as plusargs.

``tb/scan_shift_tb.sv`` runs the netlist in four states with ``test_mode``
and ``scan_en`` high and both resets released, at the 40 ns shift period.
It drives a pseudo-random stream into every chain and compares
``scan_out[i]`` with the bit driven exactly its chain length earlier, for 256
bits beyond the longest chain. A wrong or unknown bit fails the chain.

The cell models are written from the slow Liberty by Yosys
(``read_liberty``), and the clock gates, which that leaves out, are modelled
in ``tb/cells/clock_gates.v``. The kit's own Verilog models change a flop's
output at the clock edge itself, so a flop behind a deeper clock path takes
its neighbour's new value in a simulation without delays. The SRAMs run on
the kit's functional models.

Three damaged copies of the placed netlist failed. The third was made from a
copy whose clock gates all had ``SCE`` on ``scan_en``, so that only the
damage shows.

.. list-table::
   :header-rows: 1

   * - Damage
     - Result
   * - ``SCD`` of one flop of chain 3 tied low
     - ``FAIL: chain 3: net 1'b0 has no driver after 701 flops``
   * - ``SCD`` of the middle flops of chains 2 and 3 exchanged
     - ``FAIL: chain 2: scan_out[2] traces back to scan_in[3] after 1446 flops``
   * - ``SCE`` of one flop of chain 4 tied low
     - ``chain 4: length 1446, 257 bits compared, 140 wrong, 0 unknown``

Unknown control outputs
-----------------------

``tb/xprop_tb.sv`` drives every input to a known value from time 0, while
registers and memories start unknown. Both resets are held low for their
minimum length of 200 ns and released. The bench then plays the first 24 APB
accesses of the case ``workload`` (``tests/cases``), offers its sample beats
at random, about one in 30 cycles, and toggles ``m_axis_rec_tready``. The run
lasts 5 us (``+run_ns`` changes it). The core reset is applied alone for
200 ns once 40% of that has passed after the release, and the APB reset alone
20% later.

From the end of the first 200 ns, ``s_axis_samp_tready``,
``m_axis_rec_tvalid`` and ``scan_out`` must be known at every rising edge of
``clk_core``, and ``apb_pready`` and ``apb_pslverr`` at every rising edge of
``pclk``. The bench runs on the RTL (``check-xprop-rtl``), the synthesized
netlist (``check-xprop-synth``) and ``CHECK_NETLIST``
(``check-xprop-netlist``), with the cell models of the scan check.

A copy of ``rtl/record_out.sv`` without the reset of ``m_axis_rec_tvalid``
failed with ``m_axis_rec_tvalid unknown at 553 edges, first at 203.98 ns``.

Utilization
-----------

``scripts/check_utilization.py`` requires the DEF outline to be an L with
six corners. The core is the outline shrunk by the margins between the die
and the envelope of the rows, and every row must lie inside it. Standard
cells other than fill and decap cells (LEF class ``CORE SPACER``) and the
macros are counted at their LEF size. At placement the figure is only a
guide, because the clock tree and hold repair are still to come.

The target is 52%, and the check holds it from both sides, failing over 52%
and under 50.5%. The outline is sized in ``flow/floorplan.tcl`` from the cell
area after the scan swap, grown by the share that the clock tree and repair
are expected to add, and from the macro area, for 51.5%. The die-area goal
of 4,500,000 um2 keeps the outline from shrinking further, so the routed
layout lands just under the target (51.27% in run record 04). The 1.5 points
below it allow for a growth after scan that falls short of the estimate. A lower figure means
that the outline is larger than the design needs, or that cells were lost,
and the outline must be sized again.

A DEF whose outline was made a rectangle failed with ``FAIL: the outline is
not an L but has 4 corners``, and one with an extra 500 by 500 um block with
``FIGURE utilization_pct 54.57``. The floor failed on the final DEF with
every tenth standard cell removed (``utilization_low`` under Planted faults).

Hold buffers
------------

``scripts/check_hold_area.py`` counts the instances that hold repair names
``hold`` and a number (``--name`` changes the pattern) and every delay cell
(``sg13g2_dlygate*``), against the standard-cell area counted as for
utilization. It passes under 8%.

A copy of the placed DEF with its 11,657 buffers and inverters renamed
``hold`` and a number, and its ``sg13g2_buf_1`` cells made delay cells,
failed with ``FIGURE hold_buffer_area_pct 9.98``.

Off-list instances
------------------

``check-offlist`` runs ``scripts/check_offlist.py`` on the netlist and the
DEF against the approved cell list. A DEF with one ``sg13g2_nand3_1`` made an
``sg13g2_and4_1`` failed with ``1 off-list (sg13g2_and4_1 1)``.

TopMetal2 spacing
-----------------

``scripts/check_tm2.py`` reads the GDS with KLayout and counts the shapes on
TopMetal2 (134/0) through the hierarchy. The block should draw none there.
It then applies the kit's rule TM2.bR to whatever is drawn: lines must be
5 um apart where one of them is wider than 5 um and they run side by side
for more than 50 um. The wide parts are those that survive shrinking by
2.5 um and growing back.

A GDS with two bars 6 um wide, 3 um apart over 60 um, failed with
``TM2.bR: 3.000 um apart within (0,6;60,9)``.

Clocks
------

``scripts/check_clocks.tcl`` runs in OpenROAD once for each mode of the
level (``func`` and ``shift``, and ``func_fast`` at ``fdpch480``) and corner
(``slow``, ``fast``, ``typ``) on the DEF, the extracted parasitics, that
corner's Liberty and the mode's SDC, with ``func_fast``'s period. The tree counts as built when no clock
port drives more than 8 pins, the kit's fanout limit, and every other net of
the clock network is held to the same limit.

The latency of a register is the mean of the early and late arrival of the
rising clock edge at its clock pin, and skew is the spread of those
latencies. Clock gates and macros are not register sinks. Registers behind
the ``pclk`` clock mux are reported apart. The macro clock offset is the
latency at a macro's ``A_CLK`` less the mean latency of the registers of the
same clock. The plan aims for about -1.0 ns at the slow corner, and the
offset is reported but not judged.

Every pin of the clock network (buffers, inverters, gates, the mux and the
clock pins) is measured for slew. The SDC's ``set_max_transition
-clock_path`` is judged at every corner, and at the typical corner the
sign-off command's 150 ps for register clock pins is held at every pin of the
tree too. An SDC without a clock-path limit fails, and so does a run without
parasitics, because slews of long tree nets estimated from placement read up
to three times the extracted ones.

The placed DEF, which has no tree, failed with ``FAIL: no clock tree is
built: the clock port net clk_core drives 3256 pins``.

Chain balance
-------------

``check-chain-balance`` traces the eight chains of the final netlist with
``scripts/scan_chains.py`` and fails when the longest passes the shortest by
more than one flop. It guards changes on the routed layout, which stitch new
flops into the chains after the floorplan's own rule was checked. Idle spare
flops, whose output drives nothing and whose scan pins are tied, are on no
chain and are skipped, and the script says how many. A spare flop that drives
a load counts as a functional flop and must be on a chain. The fault
``chain_unbalanced`` moves ``u_cfg_regs.wait_count[3]`` behind a flop of
another chain in the final netlist.

Exact input wait reads
----------------------

``check-input-wait`` runs the bench ``tests/input_wait/input_wait_exact_tb.sv``
on the RTL, and ``check-input-wait-synth`` on the synthesized netlist. The
bench and its faults are described in :doc:`verification`, *Exact input wait
check*.

Port digests
------------

``check-digests`` runs every case and bench run of the level with the port
monitor on the RTL and compares each block of 1,024 cycles with the digests
of release 1.6. The check fails unless the digest file names the baseline
commit ``DIGEST_BASELINE`` (release 1.6, ``e037038``). The monitor, the files
and the generator are described in :doc:`verification`, *Port digests*.

The same runs hold the assertions of the power-only enables, each of which
names the enable in its message, so a run with a widened enable ends with an
error and the check reports it. Eleven planted faults widen one enable each
at both levels.

.. list-table::
   :header-rows: 1

   * - Fault
     - Widened enable
     - Assertion
   * - ``bank_read_wide``
     - every sample bank read in every beat
     - ``bank_read_used`` (``sample_buffer``)
   * - ``held_read_wide``
     - the held chip's bank read again
     - ``bank_read_used``
   * - ``data_gate_wide``
     - sample write data gate open in read cycles
     - ``data_gate_used``
   * - ``address_load_wide``
     - bank address loaded without its access
     - ``address_load_used``
   * - ``pin_gate_wide``
     - pin register gate open with a request
     - ``pin_gate_after_read`` (``sram_sp``)
   * - ``sir_start_wide``
     - SIR start gate open in stage 2
     - ``start_gate_used`` (``sir_unit``)
   * - ``sir_operand_wide``
     - SIR operand gate open in stage 2
     - ``operand_gate_used``
   * - ``sir_square_wide``
     - SIR A*A register loaded in stage 5
     - ``square_gate_used``
   * - ``sir_request_wide``
     - user-state request registers loaded in stage 2
     - ``request_gate_used``
   * - ``table_request_wide``
     - path-table request registers loaded after a result
     - ``request_gate_used`` (``channel_est``)
   * - ``psum_request_wide``
     - partial-sum request registers loaded with every term
     - ``request_gate_used`` (``combiner``)

Record latency in time
----------------------

The testbench's ``record_latency_chips`` counts from the acceptance of the
beat that ends a user's symbol, so a held input hides its own wait from the
figure, while the uplink slot does not move. ``check-latency`` runs
``storm_latency``, ``strobe_storm``, ``strobe_storm3``, ``retime_return``,
``retime_repeat``, ``retime_recode``, ``wait_gate_few``, ``wait_reset`` and
``wait_gate`` with ``tests/monitors/refusal_monitor.sv`` bound into the
level and ``tests/monitors/latency_monitor.sv`` into the testbench, from
``tests/cases`` at ``fdpch`` and from ``tests/cases/five_channels`` at
``fdpch480``. The refusal monitor prints ``refused_cycles_total``, the
number of ``clk_core`` cycles in which a beat was offered and refused. The
testbench prints no latency figure for a run with a reset, so the latency
monitor prints the testbench's largest latency of every run as
``record_latency_chips_all``. Each run must end in ``BENCH PASS`` with one
refusal figure and one monitor figure, equal to the testbench's figure where
that is printed. Where it is not, every record of the run must be certain and
received. The latency plus the refused cycles in chips of 30 cycles, rounded
up, must not exceed the specification's 640 chips. ``wait_gate`` is a listed
miss over the limit (:doc:`open_items`, *Record latency after timing changes
at every cell*): its figure is printed, and a failed bench still fails the
check. The check prints one ``LATENCY:`` line a run and fails when any other
run fails.

.. list-table::
   :header-rows: 1

   * - RTL and runs
     - Result
   * - release 1.10, ``make check-latency`` at both levels
     - fails. Every run fails the testbench at the first record of a cut
       symbol, ``storm_latency`` at user 228 symbol 148 (448 at
       ``fdpch480``) and the storm cases at user 8 symbol 148, so the check
       prints ``LATENCY: storm_latency has no BENCH PASS`` and the same for
       the other two
   * - release 1.10, ``storm_latency`` written into a scratch folder with
       the cut passes run
     - passes the testbench with 863 chips (864 at five channels) and
       15,087 refused cycles, 5,056 of them at one beat, so 1,366 chips in
       all (1,367), and the check's rule fails it
   * - the mended scheduler of commit ``306d5fa``, the
       three runs with the monitor at both channel counts
     - 332, 353 and 353 chips at three channels (333, 354 and 354 at five)
       and no refused cycle, so each run meets the rule
   * - release 1.11, ``make check-latency`` at both levels
     - fails. The three storm runs keep the figures above. ``retime_return``
       passes the testbench with 792 chips and 9,940 refused cycles, 1,124
       chips in all at both levels, and ``retime_repeat`` with 691 chips and
       5,207 refused cycles, 865 chips (692 and 866 at ``fdpch480``)
   * - release 1.12, ``make check-latency`` at both levels in the release
       run (run record 20)
     - passes. ``storm_latency``, ``strobe_storm``, ``strobe_storm3``,
       ``retime_return``, ``retime_repeat`` and ``retime_recode`` measure 329,
       344, 330, 605, 636 and 593 chips at ``fdpch`` (329, 347, 333, 606, 636
       and 594 at ``fdpch480``), no refused cycle
   * - commit ``2f86917``, ``wait_reset`` without the latency monitor
     - fails: ``LATENCY: wait_reset figures missing or unparsed``
   * - release 1.13, ``make check-latency`` at both levels in the release
       run (run record 21)
     - passes. The six runs above keep their figures, ``wait_gate_few`` and
       ``wait_reset`` measure 580 and 537 chips at both levels, and
       ``wait_gate`` 693 chips in time at ``fdpch`` and 694 at ``fdpch480``
       (692 and 693 plus 10 refused cycles), printed as a listed miss

Four channels
-------------

The RTL takes ``NUM_CHANNELS`` from 3 to 5, and the moves that wait for
their slot are also checked at four channels, which neither product has. The
testbench refuses that count, so ``tests/four_channels/four_channels_tb.sv``
(top ``four_channels_tb``) plays one folder of ``tests/cases/four_channels``
(``+case=DIR/``) on ``fdpch`` with ``NUM_CHANNELS`` set to 4.
``make check-four-channels`` runs it on every folder there at ``LEVEL=fdpch``,
prints one ``FOUR_CHANNELS:`` line a case with its verdict, latency and time,
and fails when any case fails. It judges the latency as ``check-latency``
does: the bench's largest latency plus its refused cycles in chips of 30
cycles must not exceed 640 chips, and ``wait_gate`` is the same listed miss
(:doc:`open_items`). ``FOUR_CHANNEL_RTL`` and
``FOUR_CHANNEL_CASES`` point it at other sources or case folders.

The bench reads ``PARAMS`` (0x00000014) after both resets have been released.
It then carries out the entries of each chip (writes, reads with their
expected data and ``pslverr``, APB resets of 200 ns and idle gaps) before
it offers the chip's beat, at one chip per 30 cycles of ``clk_core`` at
8.68 ns. ``pclk`` runs at 50 MHz. After an APB reset the bench waits 8
``pclk`` cycles, because an access before the release has reached both
domains may end with ``pslverr``. The record sink is always ready, and the
run goes on for 100 chips after the last expected record, so that a record
too many is seen.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - record value and order
     - a record differs from the oldest open expected record of its user,
       or arrives before it, or has no open expected record
   * - missing records
     - an expected record has not arrived 1,024 chips after the last beat
   * - record latency (judged by the make target)
     - the largest latency, from the acceptance of the beat that ends a
       symbol to its record, rounded up to whole chips of 30 cycles, plus
       the refused cycles in chips exceeds 640 chips
   * - bus access
     - ``apb_pready`` has not come 2,000 ``pclk`` cycles after the access
       phase started
   * - input
     - a beat is refused for 20,000 cycles
   * - case
     - an entry has a kind or flag other than those above, or an expected
       record is marked uncertain

.. list-table::
   :header-rows: 1

   * - RTL and cases
     - Result
   * - commit ``2f86917``, the four cases
     - ``workload``, ``wait_gate_few`` and ``wait_reset`` pass with 456, 580
       and 548 chips. ``wait_gate`` matches all 219 records, 12 of them over
       640 chips, 693 at most, with 10 refused cycles (694 chips in time).
       Its repeated symbol at all 12 cells asks more passes than the
       despreader runs within the limit, as at three channels, where the
       testbench measures 692 chips (``make check-latency``). With the
       latency judged by the target it is printed as a listed miss
   * - release 1.12, the four cases
     - ``wait_gate`` and ``wait_gate_few`` hang, with beat 1465 refused for
       20,000 cycles. ``wait_reset`` fails at the first record of the window
       that cell 11 opened at chip 1108 (user 333, symbol 3), with ``A`` 333
       and ``N`` 0 against the model's 3,414 and 2,749. ``workload`` passes
       with 456 chips
   * - commit ``2f86917``, scratch copies of ``wait_reset``
     - each fails at the planted fault: one expected word changed in bit 4,
       two records of user 332 swapped, one expected record removed (record
       not expected) and one added (1 of 184 records missing)

Faster grade
------------

``fdpch480`` also runs at 138.24 MHz, where a chip arrives every 36 cycles
of ``clk_core``. The testbench is locked at 30 cycles a chip, so
``check-fast-grade`` plays the grade in a copy of it.
``scripts/fast_bench.py`` writes the copy to
``build/fdpch480/checks/fast_grade/fdpch_tb.sv``, in which ``CHIP_CYCLES``
becomes 36 and ``SYMBOL_CYCLES`` 9,216. Each of the two lines must stand
exactly once in ``tb/fdpch_tb.sv`` as released, and the copy must differ from
the testbench in those two lines alone, or the script stops and writes
nothing.

The copy runs on ``fdpch480``'s RTL (the files of ``design480.json`` with the
level's bench defines) at a ``clk_core`` period of 7.23 ns, one run for each
case of ``tests/cases_fast``, four runs side by side with one thread each.
Those cases are written by the model at 36 cycles a chip, and every case file
must begin with the line that ``model/gen_cases.py --channels 5 --beat-cycles
36`` writes. The cases and the reasons for each are given in
:doc:`verification`, *Faster grade*. A case passes when its run ends in
``BENCH PASS``, every record is matched (every certain one where a reset or
hold leaves records uncertain), the number of beats played equals the case's
own, and a measured record latency is at most 640 chips. ``workload`` must
also measure exactly 96 passes in every symbol of 9,216 cycles and a latency.
The check prints one line for each case and ``FIGURE
fast_grade_failing_cases``.

``make check-fast-grade LEVEL=fdpch480`` passed on the RTL of release 1.8 in
5 s, every case with all its certain records matched.

.. list-table::
   :header-rows: 1

   * - Case
     - Records matched (certain)
     - ``record_latency_chips``
   * - ``workload``
     - 672 of 672, with 96 passes a symbol
     - 428
   * - ``delays_wrap``
     - 796 of 796
     - 296
   * - ``config_midrun +stalls +seed=2``
     - 757 of 757
     - not measured
   * - ``aligned_zero``
     - 528 of 528
     - 233
   * - ``aligned_scan``
     - 568 of 568
     - 83
   * - ``paths_boundary``
     - 528 of 528
     - 426
   * - ``start_twice``, ``strobe_hold``, ``reenable_path``
     - 432 of 432 each
     - 426, 428, 428
   * - ``retime_load``
     - 580 of 580
     - 428
   * - ``retime_reload``
     - 624 of 624
     - 425
   * - ``rescramble``
     - 480 of 480
     - 428
   * - ``walk_take``
     - 576 of 576
     - 270
   * - ``walk_pop``
     - 120 of 120
     - 267
   * - ``hold_wake``
     - 704 of 704
     - 105
   * - ``scan_tie``
     - 396 of 396
     - 33
   * - ``timing_held``
     - 20 of 20
     - 110
   * - ``event_resets``
     - 20 of 548 (4)
     - not measured
   * - ``event_held``
     - 162 of 624 (48)
     - not measured

``event_held`` was written again for the scheduler of commit ``363104a``,
whose moves wait for their slots (:doc:`verification`, *Held walks*). There
it matches 182 of 760 records (48 certain).

The check failed on each of the following inputs.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - record 100 of ``workload`` expecting N of 16 instead of 15 (planted
       fault ``fast_record_changed``)
     - ``FAIL: workload: BENCH FAIL: record 100 mismatch: expected
       15293011c0000100 (... N 16 low 0), got 15293011c00000f0 (... N 15
       low 0)``
   * - ``expected_info.hex`` of ``walk_take`` removed
     - ``FAIL: walk_take: .../walk_take/expected_info.hex not found``, and no
       run started
   * - ``workload`` of ``tests/cases/five_channels``, written at 30 cycles
     - ``FAIL: workload: .../workload/params.hex begins '// written by
       model/gen_cases.py --channels 5, do not edit', not ...``
   * - a testbench whose ``SYMBOL_CYCLES`` line reads ``256 * CHIP_CYCLES``
     - ``FAIL: ...: the line 'localparam longint SYMBOL_CYCLES = 7680;'
       stands 0 times, not once, so the copy is not made``
   * - a testbench holding its text twice
     - ``... the line 'localparam longint CHIP_CYCLES = 30;' stands 2 times,
       not once ...``

The planted fault failed the same way through ``signoff run
signoff/fdpch480.toml --only faults``, which reported it as caught. Note that
the 30-cycle ``workload`` passes in the copy (96 passes, latency 428 chips),
because the records of a case do not depend on the chip period, so only the
first line of its files tells it apart. A copy with ``CHIP_CYCLES`` changed
alone measured ``FIGURE passes_per_symbol 72`` on the 36-cycle ``workload``
and failed with ``72 passes in a symbol period, fewer than the 96 paths``. The
96 passes of a symbol come in a burst of 6,144 cycles, so a window of 7,680
cycles in a symbol of 9,216 holds as few as 96 - 1,536 / 64 = 72 of them.

Memory self-test faults
-----------------------

``check-mbist-faults`` runs the memory self-test of the level's RTL against
macro models that carry one planted fault a run. The models in
``tests/mbist`` take the place of the kit's models of the three SRAM sizes.
They have the same ports and behave as the kit's functional model at its
pins, and a plusarg chooses the macro instance, the fault class and its words
and bits. Before the fault runs, ``tests/mbist/model_tb.sv`` holds the three
models without a fault to the kit's model over 20,000 cycles of random
traffic on both the functional and the BIST pins (``model_mismatches``).
Every one of the 18 fault kinds, planted in all three models, made that bench
fail.

The bench ``tests/mbist/mbist_fault_tb.sv`` runs the whole level as software
does. It writes 1 to ``MBIST_CTRL``, polls ``MBIST_STATUS`` until the test is
done and reads ``MBIST_FAIL``, with no samples and an open record sink. Every
macro powers up with a seeded pattern (``+macro_fill``) instead of unknown
words, because a bit that no write reaches, such as one behind a mask stuck at
0, would stay unknown in four states and hide its fault. The script
``scripts/mbist_faults.py`` makes one clean run and one run for each fault,
two at a time, and prints a table of class by macro with the element and word
of the captured first mismatch.

A fault counts as found when the fail bit of its own macro is set, no other
fail bit is set and ``MBIST_FAIL`` names that macro. The check fails when the
clean run sets a fail bit or a capture, when a fault is missed or reported in
another macro, and when a run gives no result (an error exit, the 300 s limit
of a run, a log without the three result lines, or a fault run in which not
exactly one model planted the fault). Every class below is one that March C- with the mask
element is meant to find, so none may be missed.

In the table, ``D`` is the macro's depth (256 for the sample banks and the
path table, 64 for the partial sums, 512 for the user state) and ``m`` its
index in ``MBIST_STATUS``. A coupling fault has its aggressor and victim in
different words and is planted with the aggressor below the victim and above
it.

.. list-table::
   :header-rows: 1

   * - Class
     - Fault
     - Word and bit
   * - ``sa0``, ``sa1``
     - cell stuck at 0 or 1
     - word ``D-1`` bit ``63-m``, word 0 bit ``m``
   * - ``tf_up``, ``tf_down``
     - cell that cannot rise or fall
     - word ``D-1`` bit ``33+2m``, word ``D/2`` bit ``31-m``
   * - ``cfin_up``, ``cfin_down``
     - victim inverts when the aggressor rises or falls
     - aggressor word 1 bit ``5+m`` with victim word ``D-1`` bit ``40+m``,
       aggressor word ``D-1`` bit ``17+m`` with victim word ``D/2-1`` bit
       ``10+m``
   * - ``cfid_up0`` to ``cfid_down1``
     - victim set to 0 or 1 when the aggressor rises or falls
     - as ``cfin``
   * - ``cfst_00`` to ``cfst_11``
     - victim held at a value while the aggressor holds a state
     - as ``cfin``
   * - ``af_also``
     - address x writes word y as well as its own word
     - x = ``D-1`` with y = ``D/4``, x = 2 with y = ``D-1``
   * - ``af_instead``
     - address x reaches word y and never its own word
     - as ``af_also``
   * - ``mask_sa0``, ``mask_sa1``
     - mask input bit stuck at 0 or 1
     - bit ``3+m`` of the lower half, bit ``33+2m`` of the upper half
   * - ``sa0 each bit``, ``sa1 each bit``
     - cell stuck at 0 or 1, once for each of the 64 bits
     - bit b in macro ``(b + 3v) mod 7`` for stuck-at v, at word
       ``(37b + 101v) mod D``

The last two rows put a fault on every input of the compare's reductions,
which the sign-off's bench cannot do. A copy of the RTL whose compare left
bit 15 out of its group missed both of the faults on that bit, and ten
coupling faults in the partial sums whose victim is bit 15.

On the release 1.8 RTL the clean test passes at both levels, the poll reads
done 12,316 ``clk_core`` cycles after the start write, and all 352 faults are
found in their own macros. The element of the first mismatch of each class is
given below.

.. list-table::
   :header-rows: 1

   * - Classes
     - Element of the first mismatch
   * - stuck-at, transition, each bit stuck at 0 or 1
     - 1 to 3
   * - inversion, idempotent and state coupling, both orders
     - 1 to 5
   * - address decoder, both kinds and both orders
     - 1 or 3
   * - mask bit stuck at 0, either half
     - 1
   * - mask bit stuck at 1, either half
     - 12

A bit of the lower mask stuck at 1 is found because the mask element offers
the lower half the background in its second write, while that half holds the
inverted background. With the inverted background offered to both halves in
both writes, the check missed that fault in all seven macros (345 of 352
found).

The 353 runs take 67 s to 94 s at either level with two simulations at a
time (``MBIST_JOBS``). The check covers faults inside the macros only. It
plants no coupling between two bits of one word, no linked faults, no
retention or timing faults, and one position of each other class in each
macro. The compare, the fail flags and the capture are
exercised only as these faults reach them, and the check runs on the RTL, not
on a netlist.

The fault ``mbist_skip_element`` (``tests/faults/mbist_skip_element.patch``)
makes the sequencer go from element 2 to element 4, leaving out the
descending ``r0, w1`` of the solid background. On a patched copy the clean
run set every fail bit, with the first mismatch in macro 6, element 4, word
511, and the check ended with ``FAIL: the self-test fails without a planted
fault``.

Spare cells
-----------

``check-spares`` runs ``scripts/check_spares.py`` on the final DEF and
compares its spare cells with the level's committed spare table
(``SPARE_TABLE`` in ``flow/levels/LEVEL.mk``, ``doc/integration/spares_fdpch.csv``
and ``doc/integration/spares_fdpch480.csv``). The table holds every spare
cell with its cell, group, place and orientation. A group or a single spare
that is missing, a spare that the table does not hold, and a spare that is
moved, turned or given another cell all fail, whatever the group's number.
The table is written by ``make spare-table LEVEL=...`` with
``scripts/spare_table.py``, the generator of the views' ``spares.csv``, from
the level's routed layout, and its first line says so. A metal-only change
keeps every cell in place, so the table is never written again from a later
layout of the same base. Without the table the check fails.

The check also holds every group to the mix of ``flow/spare_cells.csv`` and
to the names, and every spare to fixed placement on a row site in the
orientation of its row, out of the notch and the macro halos, and within
60 um of its group's centre. There must be at least 16 groups, and every row
site must lie within 400 um (Manhattan) of a group's centre, computed exactly
and sampled every 10 um.

Every spare other than a tie cell is idle or in use. It is idle when:

- every input other than the clock is on a tie net of its own group, a net
  driven by one of the group's tie cells,
- its clock pin, where it has one, is on a leaf of the ``clk_core`` tree, and
- every output drives nothing.

An idle spare must have ``RESET_B`` on tie-high and its other inputs on
tie-low.

A leaf is a net driven by a buffer or inverter of the tree, traced back
through buffers and inverters to ``clk_core``, whose every load is the clock
pin of a flop. The leaf of an idle spare flop may have at most eight sinks.
An idle flop has its scan pins tied low and its output open, so it is on no
chain. In release 1.4 the tree builder gave ``spare_g19_flop_0`` a leaf of
its own (``clknet_leaf_507_clk_core``), so a leaf need not clock a functional flop,
and the check names every spare flop that is the only sink of its leaf.

A spare that is connected in any other way must be listed in
``flow/spares_used.txt``, and a listed spare must be in use. A tie cell may
drive idle inputs of its own group and inputs of spares in use, at most eight
of them, on a net whose name carries its group's prefix. A tie cell that
drives any other cell must be listed itself. A tie cell whose last load a
change has taken stays in place and may drive nothing.

Trial change
------------

``check-metal-eco`` makes ``metal-trial`` and then runs
``check-metal-trial``. ``metal-trial`` writes the digest of the level's
routed base (*Layout digest* below) into ``build/LEVEL/checks/base.digest``,
makes the trial metal-only change of :doc:`flow`, *Metal-only changes*, on a
copy of the routed database in ``build/LEVEL/metal_trial``, and merges the
trial's GDS there by the base's own merge. ``check-metal-trial`` then holds
the trial to its base:

1. ``scripts/compare_base_layers.py`` requires every cell, fill included, in
   its place with its master and orientation, every net outside the trial's
   ``changed_nets.txt`` with exactly the pins and wiring that it has in the
   base, and every listed net with two pins or more routed. This covers the
   routing of the changed nets against the held wiring and the splice.
2. The spare check runs on the trial's DEF with the trial's list of used
   spares, ``tests/eco/spare_trial_used.txt``. The trial's NAND2, inverter
   and flop of group 12 are in use and listed, and every other spare, tie
   cells aside, must be idle.
3. ``check-masks`` holds the trial's GDS and DEF to the base digest and
   lists the masks that the trial remakes in
   ``build/LEVEL/metal_trial/masks_to_remake.txt``.

``check-metal-trial`` reads the trial as it stands, so after the base is
rebuilt it must follow a new ``metal-trial``. ``make signoff`` makes
``metal-trial`` before the sign-off runs, so that the planted faults of the
trial find its files.

On the routed release 1.4 layout the trial rerouted 6 nets and remade seven
masks (Metal1 to Metal4 and Via1 to Via3). On the first routed layouts of
``fdpch`` and ``fdpch480`` in release 1.6 it rerouted 6 nets each, left
45,354 and 49,700 nets as they were, and remade all nine masks, in about a minute a level
with four threads.

Footprint
---------

``make check-footprint``, which ``make signoff`` runs after the own checks,
compares the LEF abstract of the views with that of release 1.12
(``doc/integration/fdpch_release_1_12.lef``, the L that the sizing rule gives
for its netlist, which the chip's next full-mask set takes) by ``cmp``, with
comment and antenna lines left out of both. Releases 1.2 to 1.7 held
``fdpch`` to the release 1.2 abstract, which
``doc/integration/fdpch_release_1_2.lef`` keeps, and releases 1.8 to 1.11 to
the release 1.8 abstract in ``doc/integration/fdpch_release_1_8.lef``. The
check fails on either with the release 1.12 layout. Outline, pins, their shapes and layers and
the obstructions must be identical. The antenna figures of a pin follow the
wires and gates behind it, so they change with every new layout, and the
target prints how many antenna lines changed (499 of them on the release 1.4
layout). The comparison failed on the abstract of a first release 1.4 layout
whose floorplan took the core's right edge from the die figure by floating
point, so that one result pin fell 0.48 um to the right (``differ: byte
13487, line 697``). The floorplan now counts every edge in whole sites from
the core corner.

Netlist digest
--------------

``make check-netlist-digest LEVEL=fdpch`` compares the sha256 of
``fdpch``'s synthesized netlist with the committed digest in
``flow/levels/fdpch.netlist.sha256``, written with ``sha256sum`` from the
netlist of release 1.11's RTL (commit ``306d5fa``). A change of the flow, the settings or the
tools that moves ``fdpch``'s netlist, and with it its layout and its room
under 52%, is seen there. CI runs the check after synthesis, and ``make
signoff`` among ``fdpch``'s own checks. A netlist with one comment line
appended fails with ``FAIL: build/fdpch/synth/fdpch.v has sha256 ..., the
committed digest is bedada23...``, and the planted fault ``netlist_changed``
does the same in the sign-off's copy.

Layout digest
-------------

A metal-only change may remake the metal and via masks of its base and
nothing else. ``scripts/layout_digest.py`` writes a shape count and a
SHA-256 digest for every GDS layer of a layout and for every part of its
DEF. ``make layout-digest`` writes the digest of the level's routed layout
(``BASE_GDS`` and ``BASE_DEF``, ``final.gds`` and ``final.def`` in
``build/LEVEL/pnr``) to ``LAYOUT_DIGEST``, by default
``build/LEVEL/checks/base.digest``, and ``make metal-trial`` does so before
every trial. The digest of a base that goes to the fab is committed with its
release, so that a rebuild can be held to it before a change. The digest of
release 1.4, against which revision 1 was made, stays in the commit of
release 1.5. A digest's first lines say which script and which files it came
from, and its last line gives the number of entries, so that a file cut
short cannot be read as complete.

A GDS layer is named from the PDK's ``sg13g2.lyp`` and keyed by its layer and
datatype. The digest is built up the hierarchy from the top cell ``fdpch``. A
cell's digest on a layer is taken over its own shapes and, for every child
instance, the child's digest on that layer with the instance's
transformation and array. The entries are sorted before hashing, so the order
in which a writer puts shapes out does not matter, while a shape moved, added
or removed in any cell changes the digest of ``fdpch``. Cell names and shape
properties (the net names that the DEF reader attaches) are left out. The same
geometry under a different hierarchy reads as a difference. The count is the
number of shapes on the layer when the hierarchy is flattened.

The DEF is digested in these sections.

.. list-table::
   :header-rows: 1

   * - Section
     - Contents
   * - ``header``, ``design``, ``rows``, ``tracks``, ``gcellgrid``
     - the statements outside any section, outline and units included
   * - ``vias``, ``nondefaultrules``, ``pins``, ``blockages``
     - every statement of the section
   * - ``components``
     - name, master, placement status, place and orientation of every cell,
       fill included
   * - ``specialnets.connections``, ``nets.connections``
     - every net with its pins and attributes
   * - ``specialnets``, ``nets``
     - for each routing layer, every wire between two points, with its width
       and shape where given, and every rectangle
   * - ``specialnets.vias``, ``nets.vias``
     - for each layer that a via starts on, every via with its place

Any statement or routing point that the reader cannot take apart stops it,
as does a file without ``END DESIGN`` or a section whose count does not match
its statements.

Base check
~~~~~~~~~~

``check-base`` runs ``scripts/check_layout_digest.py`` on ``BASE_GDS`` and
``BASE_DEF`` and compares every entry with the digest given as
``BASE_DIGEST``, which has no default. It fails when an entry differs in
count or digest, is missing from the rebuild or is not in the digest, and
names the source, section and layer of each. It also fails when the digest
file lacks the GDS layers or one of the sections ``components``, ``pins``,
``specialnets.connections`` and ``nets.connections``. A change on a rebuilt
released layout must not start unless this check passes against the digest
of that release. The check reads a 64 MB GDS and a 62 MB DEF in about 20 s.

Mask check
~~~~~~~~~~

``check-masks`` runs ``scripts/check_masks.py`` on the GDS and DEF of a
change (``MASK_GDS`` and ``MASK_DEF``) against the digest of its base
(``MASK_DIGEST``). By default these are the trial's ``final.gds`` and
``final.def`` and the base digest that ``metal-trial`` wrote. A change of a
released layout gives its own files and the digest committed with its base.
A GDS layer belongs to a mask by the part of its name before the dot. The
GDS layers alone would let a moved power strap, rail or pin on Metal1 to
Metal5 pass as one more mask to remake, so the DEF entries outside the
regular nets and the via definitions (header, rows, tracks, cells, pins,
blockages, non-default rules and the power grid's connections, wires and
vias) must equal those of the base as well.

.. list-table::
   :header-rows: 1

   * - Layers
     - Rule
   * - Metal1 to Metal5, Via1 to Via4, all datatypes
     - may differ, and each mask that differs is listed
   * - every other layer (wells, implants, Activ, GatPoly, Cont, markers,
       the cell boundary, TopVia1, TopMetal1, TopMetal2)
     - must be identical

The check fails when a held layer or DEF entry differs, when any layer or
entry of the digest is missing from the change, or when the change draws a
layer that the base does not. Only a passing run writes the masks to remake,
one line per mask with its differing layers, to ``MASK_LIST``
(``masks_to_remake.txt`` beside ``MASK_GDS``), and a failing run removes an
earlier list. That list goes with the hand-off of a change.

Results
~~~~~~~

A copy of the routed release 1.4 layout passed ``check-base`` against the
digest of release 1.4 from the commit of release 1.5, every one of its 66
entries matching. The faults below were planted by hand and by the sign-off
command in copies of the first routed layouts of both levels in release 1.6
and of their trial changes, and each failed with the line given. The numbers
in the lines are those of ``fdpch``. ``fdpch480`` failed with the same lines
and its own numbers, and with group 23, its last, in
``spare_last_group_missing``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Target
     - Result
   * - ``mask_activ_moved``
     - the first Activ shape of ``sg13g2_nand2_2`` moved 0.01 um in the
       trial's GDS
     - ``check-masks``
     - ``FAIL: 1/0 Activ.drawing: 6272564 shapes in the base, 6272564 in the
       change, on a layer that must be held``
   * - ``mask_strap_moved``
     - the first Metal5 power strap moved 0.48 um in the trial's DEF
     - ``check-masks``
     - ``FAIL: def specialnets Metal5: 6246 items in the base, 6246 in the
       change, digest differs``
   * - ``trial_held_wire_moved``
     - the first vertical Metal2 wire of 5 um or more (net ``_00001_``)
       moved 0.48 um in the trial's DEF and GDS
     - ``check-metal-trial``
     - ``FAIL: net _00001_ is not in build/fdpch/metal_trial/changed_nets.txt,
       but its pins or wiring differ from the start layout``
   * - ``trial_changed_net_unrouted``
     - the wiring of the first routed net of ``changed_nets.txt`` taken out
       of the trial's DEF, as a splice that lost it would leave it
     - ``check-metal-trial``
     - ``FAIL: changed net u_cfg_regs.cells\[1\].xstate\[16\] has 5 pins
       but no wiring``
   * - ``base_metal2_moved``
     - the first vertical Metal2 wire of 5 um or more moved 0.48 um in the
       base's DEF and GDS
     - ``check-base`` against the base digest
     - ``FAIL: gds 10/0 Metal2.drawing: digest differs`` and ``FAIL: def
       nets Metal2: digest differs``

Two TopMetal2 bars drawn into the top cell of the trial's GDS
(``tests/faults/tm2_bars.py``) failed ``check-masks`` with ``FAIL: 134/0
TopMetal2.drawing: drawn in the change, not in the base layout``. A base DEF
cut short failed ``check-base`` with ``FAIL: build/fdpch/pnr/final.def: no
END DESIGN, the file is cut short``, and a digest without its end line with
``no end line, the file is cut short``.

Planted faults
--------------

Every check is seen to fail on a damaged input. The damage is a script or a
patch in ``tests/faults``, and each is listed as a ``[[fault]]`` in the
configuration of both levels, ``signoff/fdpch.toml`` and
``signoff/fdpch480.toml``, on the level's own build. The sign-off command
plants it in a copy of the project and its build, runs the check's make
target there, and requires the target to fail with the text given as
``says``, while the same target passes on an undamaged copy. The scan,
x-propagation and clock faults, ``spare_group_missing``,
``spare_flop_off_chain``, ``metal_eco_adds_cell`` and ``record_late`` are
planted only with ``--release``, to keep the everyday run short. The faults of the layout
digest, the masks, the trial, the last spare group, the rewired spare flop
and the late read clears are planted in every run.

The results below come from damaged copies of the layout of commit fefa0c6,
made by the same scripts and checked through ``CHECK_DEF``,
``CHECK_NETLIST``, ``CHECK_GDS``, ``SYNTH_NETLIST`` and ``XPROP_RTL_FILES``.
The undamaged layout passed every one of these targets, the clock check with
the extracted parasitics (``CHECK_SPEF``). The register named below is
``u_record_out.m_axis_rec_tvalid``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Target
     - Result
   * - ``scan_chain_cut``
     - ``SCD`` of the register tied low in the final netlist
     - ``check-scan``
     - ``FAIL: chain 0: net 1'b0 has no driver after 1129 flops``
   * - ``scan_enable_stuck``
     - ``SCE`` of the register tied low in the final netlist
     - ``check-scan``
     - ``chain 0: length 1422, 257 bits compared, 136 wrong, 0 unknown``
   * - ``record_valid_no_reset``
     - reset of ``m_axis_rec_tvalid`` removed from ``rtl/record_out.sv``
     - ``check-xprop-rtl``
     - ``m_axis_rec_tvalid unknown at 553 edges, first at 203.98 ns``
   * - ``synth_valid_no_reset``
     - ``RESET_B`` of the register tied high in the synthesized netlist
     - ``check-xprop-synth``
     - ``m_axis_rec_tvalid unknown at 3 edges, first at 203.98 ns``
   * - ``netlist_valid_no_reset``
     - ``RESET_B`` of the register tied high in the final netlist
     - ``check-xprop-netlist``
     - ``m_axis_rec_tvalid unknown at 3 edges, first at 203.98 ns``
   * - ``utilization_low``
     - every tenth standard cell removed from the DEF
     - ``check-utilization``
     - ``FAIL: utilization 48.01% is under 50.5%``
   * - ``utilization_high``
     - every tenth standard cell of the DEF duplicated
     - ``check-utilization``
     - ``FAIL: utilization 54.63% is over 52%``
   * - ``hold_cells_renamed``
     - the 17,289 buffers and inverters of the DEF renamed ``hold`` and a
       number
     - ``check-hold-area``
     - ``FIGURE hold_buffer_area_pct 12.37``
   * - ``offlist_and4``
     - one ``sg13g2_nand3_1`` of the DEF made an ``sg13g2_and4_1``
     - ``check-offlist``
     - ``1 off-list (sg13g2_and4_1 1)``
   * - ``tm2_close_bars``
     - two TopMetal2 bars 6 um wide, 3 um apart over 60 um, drawn in the top
       cell of the GDS
     - ``check-tm2``
     - ``TM2.bR: 3.000 um apart within (0,6;60,9)``
   * - ``clock_leaf_unbuffered``
     - the leaf clock buffer under the widest parent net removed from the DEF,
       its eight loads moved to that net
     - ``check-clocks``
     - ``FAIL: 1 clock nets drive more than 8 pins, clknet_2_0__f__00694_
       drives 14``, in all six sessions
   * - ``clock_slew_tight``
     - ``set_max_transition -clock_path 0.02`` appended to both SDC files
     - ``check-clocks``
     - ``FAIL: 16673 clock pins have a slew over 20 ps at slow``

The last fault was run by hand only for ``func`` at the slow corner and
``shift`` at the typical corner, with the check's script called directly,
because the make target reads the SDC files from ``constraints``. The second
session failed as well (``16633 clock pins have a slew over 20 ps at typ``).
In the netlists ``m_axis_rec_tvalid`` is unknown for three edges only,
against the whole run in the RTL, and each of the three fails.

The faults added in release 1.4 were caught in the release runs of run
record 12, each with the line below. ``metal_eco_adds_cell`` first had no
build step, which the sign-off command refused on commit efbbb16. Rewritten
as a build step, it was caught on commit 1db113f with the other 17.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Target
     - Result
   * - ``chain_unbalanced``
     - ``u_cfg_regs.wait_count[3]`` moved behind a flop of another chain in
       the final netlist
     - ``check-chain-balance``
     - ``FAIL: the chains differ by 3 flops, more than 1``
   * - ``input_wait_unregistered``
     - the waiting bit of ``rtl/sample_writer.sv`` made a wire
     - ``check-input-wait``
     - ``ERROR: INPUT_WAIT read 4 (random, within) answered at edge 147
       returns 6, expected 5``
   * - ``input_wait_count_long``
     - the waiting bit held one edge longer
     - ``check-input-wait``
     - ``ERROR: INPUT_WAIT read 5 (random, within) answered at edge 170
       returns 16, expected 8``
   * - ``spare_group_missing``
     - spare group 05 removed from the DEF with its nets
     - ``check-spares``
     - ``FAIL: spare group 05 is missing``, and a row 549.8 um from the
       nearest group
   * - ``spare_flop_off_chain``
     - the output of ``spare_g05_flop_0`` made to drive a functional flop in
       the final netlist
     - ``check-chain-balance``
     - ``FAIL: spare flop spare_g05_flop_0 is on no chain, but Q drives
       u_sir_unit.state_write_data[31]$_DFF_P_ D``
   * - ``metal_eco_adds_cell``
     - the trial metal-only change replaced by an edit that places a buffer
     - ``check-metal-eco``
     - ``a metal-only change added, removed, moved or resized 1 cells,
       first eco_fault_buffer``

The faults that moved from the configuration of revision 1 were planted in
copies of the first routed layouts of both levels in release 1.6, with each
level's spare table written there by ``make spare-table``, by hand and
through the sign-off command, and each failed as below. The lines are those
of ``fdpch``. In ``fdpch480`` the names carry ``u_fdpch.`` and the last group
is 23. The exact bench of ``fdpch480`` takes ``CORE_PATH=u_fdpch.`` from
the level's bench defines (``flow/levels/fdpch480.mk``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Target
     - Result
   * - ``spare_last_group_missing``
     - spare group 22, the last, removed from the DEF with its nets
     - ``check-spares``
     - ``FAIL: spare group 22 is missing: none of its 21 cells in
       spares_fdpch.csv is in the layout``, and a row 494.5 um from the
       nearest group
   * - ``spare_flop_data_rewired``
     - ``D`` of ``spare_g05_flop_0`` moved from its tie net onto the net of
       ``Q`` of ``u_sir_unit.state_write_data[31]`` in the DEF, the flop not
       listed
     - ``check-spares``
     - ``FAIL: spare_g05_flop_0 is connected but not listed in
       flow/spares_used.txt: D is on u_sir_unit.state_write_data\[31\], not
       on a tie net of group 05``
   * - ``spare_flop_clock_rewired``
     - ``CLK`` of ``spare_g05_flop_0`` moved onto the same net
     - ``check-spares``
     - ``FAIL: spare_g05_flop_0 is connected but not listed in
       flow/spares_used.txt: CLK is on u_sir_unit.state_write_data\[31\],
       which no buffer of the clock tree drives``
   * - ``dropped_clear_late``
     - a read of ``DROPPED`` cleared one edge after the end of DECODE
     - ``check-input-wait``
     - ``ERROR: DROPPED read 1726 (second) answered at edge 40735 returns 0,
       expected 1``
   * - ``input_wait_clear_late``
     - a read of ``INPUT_WAIT`` cleared one edge after the end of the answer
       cycle
     - ``check-input-wait``
     - ``ERROR: INPUT_WAIT read 12 (random, within) answered at edge 322
       returns 8, expected 9``

The fault of the port digest check was applied with ``patch -p1`` to a clean
clone of the project and checked by hand on both levels. Every run of the
patched RTL still ended in ``BENCH PASS``. The lines are those of ``fdpch``.
``fdpch480`` failed with 16 of its 18 runs differing, ``workload`` first at
``core`` block 34. At both levels the two runs without records,
``input_wait_read`` and ``input_wait_resets``, stayed equal.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Target
     - Result
   * - ``record_late``
     - the first record after a core reset that finds the output empty is
       sent through the staged register of ``rtl/record_out.sv`` and leaves
       one cycle late with its data
     - ``check-digests``
     - ``DIFFERS +test=workload +period_ns=8.68: first at core block 29
       (clk_core cycles 29696 to 30719) differs``, and ``FAIL: 35 of 37 runs
       differ from the committed port digests``
