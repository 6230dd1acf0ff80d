Release 1.3: the release run
============================

Commit f58581e, the commit whose ``runs/signoff.csv`` holds the figures of
both configurations from the recorded sign-off of run record 10, was checked
out clean with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release PNR_THREADS=4 SIGNOFF_JOBS=4`` rebuilt synthesis,
the release 1.2 layout, the change on it, the GDS and views of both, ran
both configurations with the release bars and then every own check on both
layouts. It took 32.3 minutes. Both ended ``SIGNOFF PASS`` with every
planted fault caught and every figure of the record matched, and every own
check passed on both layouts::

    PASS  faults       12 of 12 items passed, 50 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 6 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdpch-eco: 32 passed; not applicable: rebuilt, levels

    chain lengths 1147 to 1148, spread 1
    chain lengths 1151 to 1152, spread 1
    PASS: utilization 51.66% is within 50.5% to 52%
    PASS: utilization 51.81% is within 50.5% to 52%

At the release the extra bench does not count, so coverage (99.5% of lines,
98.8% of branches) and mutants are those of each configuration's own
testbench: the locked testbench for the base and the patched one for the
change. Both left the survivors 25 and 26 of release 1.2. The fault of the
change's configuration moves a new flop to another chain, and the chain
balance check failed on it as in run record 10. DRC density was not
checked, as in release 1.2.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of
f58581e in 10.8 minutes, with the patched testbench's runs and coverage and
the placed scan netlist proved equal to the RTL.
