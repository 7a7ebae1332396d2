Release 1.2
===========

Release 1.2 is release 1.1's function at less power, with the mends of
patches 04 to 08. This record covers its power changes (patches 01 to 03):
the correlator partition laid out anew from RTL whose registers load only
when their value is used, at release 1.1's outline and pins, with release
1.1's routed top and the new partition's views, and the working build's
runs 28 to 33 of that layout. Those layouts were superseded when the
mends laid out both levels anew (runs/mends-1p2.rst, runs 34 on), which
also holds what is open. Releases 1.0 and 1.1 stay as they were and keep
their own sign-off targets (``make signoff-1.0``, ``make signoff-1.1``);
``make signoff`` is release 1.2's. The bench, model and cases are release
1.1's, locked, and run unchanged.

Changes
-------

The power breakdown of release 1.1's partition (runs/power-1p2.rst) put
20.1 mW of its 54.06 mW into the lag bank's lag sums and drain bank and
their 6.2 mW share of the clock tree. Release 1.2's RTL is three patches
in eco/1.2, applied after eco/1.1 by ``make eco12-src`` to a copy of its
own (build/eco12/src):

- The lag sums load only when a sample is present, the sample copies only
  around samples, and the drain bank's 32-deep shift register becomes a
  hold register loaded once a pass with a head register that steps
  through it by a 32-way multiplexer (01-lag-bank.patch).
- The NCOs' and correlators' working positions load only on a step or a
  rotation (02-working-position.patch).
- An assertion that a pass has 64 samples, and the lag bank's wording,
  from the review (03-pass-length.patch).

Synthesis turns each enable into clock gates. Release 1.2's synthesis puts
up to 32 registers behind one gate, where the cells' drive alone stopped
release 1.1's at 8, and its tree keeps to buffers; its pins are release
1.1's, from a table of release 1.1's final DEF (flow/ddt_corr/pin_table.py
and pins_1p1.tsv), since the pin placer's own choice follows the placement.

Review
------

The changes were reviewed from the requirements, the plan, the patches and
the four units before and after them, with probes that compared release
1.1 and release 1.2 in lock step (doc/design_review.rst, Release 1.2
power changes). No case made the two differ at a port under legal inputs.
Two findings were low: no engine assertion checked a pass's length (now
a_pass_length, patch 03), and the lag bank's header still named a drain
bank (reworded). The probes became the lock-step unit bench
(tests/unit/lockstep), which compares every engine and partition port and
the lag-sum stores' pins in every cycle from random starts, and catches
its seven planted faults (two of them only by release 1.2's own
assertions, since they change no port).

Layouts
-------

=========================================  ================  ================  ================
Figure                                     Release 1.1       First layout      Release 1.2
=========================================  ================  ================  ================
enable clock gates                         1,292             2,068             1,278
clock tree cells                           2,314 buffers     5,883, inverters  1,782 buffers
routed utilization (floorplan check)       63.8%             65.7%             63.4%
setup slack, slow (layout's own timing)    --                +0.066 ns         +0.546 ns
hold slack, fast (layout's own timing)     --                +0.025 ns         +0.055 ns
power on the workload (sign-off)           54.06 mW          46.18 mW          41.08 mW
=========================================  ================  ================  ================

The first layout (run 28) had release 1.1's synthesis settings and the pin
placer's own pins; its power was read by ``--only power`` before the pins
were fixed, and its utilization and timing after. Release 1.2's layout
(run 29) has the gate limit, the buffer tree and release 1.1's pins. The
top's timing ECO rounds found nothing short of 0.05 ns with release 1.2's
views in their first round, so the top's layout is release 1.1's unchanged
(build/ddt_chip/final_1p2/eco_changes.tsv is empty).

Sign-off runs in the working build
----------------------------------

The partition's whole run (run 30, ``signoff run
signoff/ddt_corr_1p2.toml``, without --release) passed 31 checks and
failed only record, because runs/signoff.csv had no row for ddt_corr_1p2
yet::

    PASS  frozen       4 of 4 items passed, 517 s
    PASS  slack        42 of 42 items passed, 472 s
    PASS  gatesim      22 of 22 items passed, 3506 s
    PASS  mutants      2 of 2 items passed, 3908 s
    PASS  power        3 of 3 items passed, 4298 s
    PASS  drc          3 of 3 items passed, 7350 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 269 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=41.076 period_ns=7.82 setup_slack_ns=0.56042 hold_slack_ns=0.052638

Its figures: setup +0.560 ns and hold +0.053 ns (fast, func), +0.087 ns
(fast, shift); coverage 99.3% of lines and 98.4% of branches; mutants
86.7% / 75.0%, the same 26 and 15 as release 1.1, with no survivor in the
changed units (the survivors are in the tracking unit, the partition top
and one engine input register); the frozen table kept release 1.1's
ports, pins, pin order and outline; the bench's runs took 48 s. The
sign-off run was made before patch 03, which adds an assertion and
comments only; the netlist of synthesis is the same.

The record row was then written by ``--record`` with the checks that give
the recorded figures (run 31).

The top's whole run (run 32, ``signoff run signoff/ddt_chip_1p2.toml``,
without --release) read the partition's report of run 30 and counted each
partition with its 41.08 mW::

    ERROR frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself
    PASS  slack        48 of 48 items passed, 161 s
    PASS  bench        18 of 18 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  gatesim      24 of 24 items passed, 416 s
    PASS  power        6 of 6 items passed, 446 s
            note: each ddt_corr counts with the 41.08 mW of its own run
    PASS  ir           2 of 2 items passed, 773 s
    PASS  lvs          26 of 26 items passed, 2654 s
    PASS  mutants      2 of 2 items passed, 2896 s

    PASS  drc          3 of 3 items passed, 7329 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ddt_corr: build/signoff/ddt_corr_1p2/report.json says FAIL
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ddt_chip_1p2 (not signed off): 30 passed; failed: frozen, levels; not applicable: rebuilt, faults

It passed 30 checks: drc ran the kit's 863 rules and density on the chip
GDS, with the partitions as boxes for the other rules, and passed; the
goals (die area, reports a millisecond, power) and the record, whose row
run 33 had written while this run went on, passed. Two failed. levels
failed only because the partition's run 30 ended FAIL for its missing
record row, which run 31 has since written. frozen stopped as below. The
sign-off ir check read 1.046% (VDD) and 0.735% (VSS) at the top, against
release 1.1's 1.34% and 0.85%.

Its frozen check stopped at once: ``frozen.start is the final layout
itself``. Release 1.2's top is release 1.1's final top byte for byte,
since the timing ECO found nothing to mend, and the check refuses to judge
a layout against itself. The row stays pending with a 'tool:' reason
(signoff/pending), and ``make chip-1p2-unchanged`` stands in: it compares
both DEFs and netlists, passed on the working build, and failed on a copy
with one byte changed. The record row was written by ``--record`` on the
same checks as the partition's (run 33): power 196.459 mW against release
1.1's 248.42 mW (goal 216.0 mW), setup +0.077 ns and hold +0.052 ns as in
release 1.1. The chip's mutants were 26 / 17 (86.7% / 85.0%), with no
survivor in the changed units; release 1.1's release run had 27 / 17.

Density over the partitions
---------------------------

In release 1.1's chip runs the density rules read the whole die with the
partitions drawn in (the density deck's own input holds them), and
found no marker; the black box of the partition affects only which
markers of the other rules are counted. A configuration of the chip for
drc alone whose partition carries no report
(signoff/ddt_chip_1p2_drc.toml) was run on release 1.1's GDS. With the
partition's passing run under build/signoff, sign-off found that run by
itself and took the partition as a black box again; without it, the
partitions were checked inside, density and every other rule passed, and
metal1_pin_Offgrid marked 2,048 places, all in the kit's own GDS of the
512x32 memory, which sign-off does not take as the kit's black box inside
a drawn-in partition. That item is pending with a 'tool:' reason. The run
took 1 h 51 min; it has not been made on release 1.2's GDS.

Own scripts
-----------

Run on the working build, before patch 03:

- ``make model-test-1p2 xprop-1p2``: 13 tests passed; XPROP PASS, 7,688
  checks.
- ``make unit-1p2``: the noise field bench (exponents 0 to 3 against the
  model, three planted faults caught), the lock-step bench and its seven
  faults, and the engine unit bench (all eight cases, short among them,
  with patch 03).
- ``make floorplan-check-1p2``: every check passed at both levels.
- ``make scan-sim-1p2``: all eight chains.
- ``make eqcheck-1p2``: the partition's netlist against release 1.2's RTL
  (exit 0 after 27 s) and the top's against its RTL with the partition as
  a box (exit 0 after 2 s).
- ``make handoff-1p2``, after both whole runs: 12 views a level and the
  manifest, which names both runs' verdicts (FAIL, for the reasons
  above) and finds every signed-off source unchanged since its run.
- ``make measure-1p2``, on the partition's final stage and the top's
  extraction from its sign-off run (run 32): insertion 4.100 ns (slow),
  skew 0.156 ns within a partition and 0.241 ns across the core domain,
  trunk spread 4 ps (slow) and 3 ps (fast), all 15 gate enables within a
  cycle at both corners; flat timing with the 1.2 partition, setup
  +0.077 ns (slow) and +2.515 ns (fast), hold +0.182 ns (slow) and
  +0.052 ns (fast); static drop at each rail's own pads 1.899% / 1.541% at
  the top and 0.177% / 0.180% in the partition, 2.076% / 1.721% in all;
  the worst current density 21.3% of the limit (TopMetal1, top).

Older releases
--------------

Releases 1.0 and 1.1 were rebuilt in a fresh clone of 8b6a15a with the
three GDS writers set to write no dates (``make chip-1p1 chip-gds
THREADS=4``, 41 minutes on a shared machine), before the fill-order fix
below. That is not yet a build of release 1.2's commit: the release run
builds both older releases' layouts on the way, and its DEFs and GDS
files are to be compared in the same way (Open).

=======  =========  ====  ==============================  ==========================================
Release  Level      File  Record or release run            Rebuild
=======  =========  ====  ==============================  ==========================================
1.0      partition  DEF   16ac5e10...                     equal
1.0      top        DEF   f0306e29...                     equal
1.1      partition  DEF   85cdcb2d... (release run)       equal
1.1      top        DEF   11c6d5bd... (release run)       equal
1.1      partition  GDS   913c1648..., dated              undated digest equal (5467e411...)
1.0      partition  GDS   9a839255..., file gone          undated digest equal to the 1.1 run's copy
1.1      chip       GDS   293c0749..., dated              fill differs (below)
1.0      chip       GDS   7506fe08..., file gone          cannot be compared
=======  =========  ====  ==============================  ==========================================

The GDS writers wrote the date, and the chip's fill followed the order in
which its tiling threads finished, which also decided fill space's ties,
so no chip GDS repeated, and the rebuild's chip GDS differed from the
release run's in its fill. The writers now write no dates, the fill sorts
its tile pieces, and fill space breaks ties by the lower corner: on the
sealed and kit-filled chip of release 1.1, two 4-thread fills and a
1-thread fill gave one sha256, and so did fill space on them. Against release 1.1's release GDS, 430 of
4,120,760 fill elements are placed differently and 899 fill shapes are
removed against 901; every cell other than the fill and every shape
outside it is equal. The recorded chip GDS of releases 1.0 and 1.1 came
from their runs' thread timing and cannot be made again; from now on the
chip GDS repeats. scripts/gds_digest.py gives a stream's sha256 with its
dates zeroed.

Open at that layout
-------------------

These items stood when the mends replaced the layouts above; what is
still open is in runs/mends-1p2.rst.

- The release run from a clean clone, with its hand-off views, record and
  tag.
- ddt_chip_1p2:frozen, pending with a 'tool:' reason while the top was
  release 1.1's unchanged; the new top gives the check a layout to judge.
- The chip's drc with the partitions drawn in, pending with a 'tool:'
  reason.
- The bench's runs took 53 s (chip) and 48 s (partition), against the
  40 s aim.
- tests/unit/track does not build any more.
- The sample copies, the multiplier and the configuration registers were
  not gated (runs/power-1p2.rst).

Layout picture
--------------

doc/images/ddt_corr_1p2_gds.png showed that layout's partition GDS; it now
shows the mended partition's (runs/mends-1p2.rst), written
by ``$PYTHON_EXE flow/picture_gds.py build/ddt_corr_1p2/final/ddt_corr.gds
$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp doc/images/ddt_corr_1p2_gds.png
1000``.
