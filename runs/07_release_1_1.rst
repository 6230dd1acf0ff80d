Release 1.1: the release run
============================

Commit 6c2a30e, the commit whose ``runs/signoff.csv`` holds the figures of
the recorded sign-off of run record 06, was checked out clean with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``
rebuilt synthesis, the layout to GDS and the hand-off views, ran the sign-off
command with the release bars and then every own check. It took 23.5 minutes
and ended ``SIGNOFF PASS`` with 31 checks passed (frozen, rebuilt and levels
not applicable), the 12 planted faults caught, the figures within 2% of the
record, and every own check passed.

::

    PASS  mutants      2 of 2 items passed, 915 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 62 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_passes_per_symbol=96 bench_record_latency_chips=465 synth_cells=40831
      die_area_um2=4.1505e+06 cell_area_um2=1.0409e+06 power_mw=41.483 setup_slack_ns=0.74548
      hold_slack_ns=0.098759
    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels

    PASS: utilization 51.53% is within 50.5% to 52%
    PASS: hold cells take 0.90% of the cell area, under 8%
    PASS: no off-list instance
    PASS: no TopMetal2 wide-line spacing violation
    FIGURE clock_slew_ps_func_slow 178.2

At the release the extra bench does not count, so coverage (100% of lines,
99.3% of branches) and mutants (28 of 30 and 16 of 20 caught) are those of
the locked testbench alone, which meet the bars of 90%, 85% and 70%. The
release run's DRC left out the kit's extra rules, which the sign-off command
does for a release over 10,000 cells; the recorded run of run record 06 ran
them and passed. Density was checked in neither run.

The first release run, on commit 872a263, had also ended ``SIGNOFF PASS``
with every own check (26.8 minutes), but CI on a clean checkout of that
commit failed on the equivalence of the placed netlist (run record 06), so
that commit is not a release. CI on a clean checkout of 3b050f5 passed in
9.9 minutes with an empty ``HOME``.
