Release 1.2: the release run
============================

Commit 0df7db1, the commit whose ``runs/signoff.csv`` holds the figures of
the recorded sign-off of run record 08, was checked out clean with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=4
SIGNOFF_JOBS=4`` rebuilt synthesis, the layout to GDS and the hand-off
views, ran the sign-off command with the release bars and then every own
check. It took 25.8 minutes and ended ``SIGNOFF PASS`` with 31 checks passed
(frozen, rebuilt and levels not applicable), the 12 planted faults caught,
every figure of the record matched, and every own check passed.

::

    PASS  mutants      2 of 2 items passed, 1145 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 49 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_passes_per_symbol=96 bench_record_latency_chips=466 synth_cells=34770
      die_area_um2=3.9673e+06 cell_area_um2=9.6988e+05 power_mw=38.653 setup_slack_ns=0.93236
      hold_slack_ns=0.092866
    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels

    PASS: utilization 51.66% is within 50.5% to 52%
    PASS: hold cells take 1.09% of the cell area, under 8%
    PASS: no off-list instance
    PASS: no TopMetal2 wide-line spacing violation
    FIGURE clock_slew_ps_func_slow 188.6

At the release the extra bench does not count, so coverage (99.5% of lines,
98.8% of branches) and mutants (28 of 30 and 17 of 20 caught) are those of
the locked testbench alone, which meet the bars of 90%, 85% and 70%. Mutant
91, which ``retime_reload`` of the extra bench catches, is a survivor here.
The release run's DRC left out the kit's extra rules, which the sign-off
command does for a release over 10,000 cells; the recorded run of run record
08 ran them and passed. Density was checked in neither run.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of 0df7db1
in 8.0 minutes, with the placed scan netlist proved equal to the RTL.
