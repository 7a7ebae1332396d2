Release 1.0
===========

Release 1.0 is the whole sign-off of both levels with the release bars
(``make signoff SIGNOFF_FLAGS=--release``), run once from a clean clone of
da4d068, with the project's own scripts and the hand-off views. This
record gives what changed before the run, the run itself, and the tag.
Since release 1.1's work began, that target is ``make signoff-1.0``, and
``make signoff`` signs off release 1.1.

Before the run
--------------

Partition GDS
~~~~~~~~~~~~~

The partition's GDS, which its drc and lvs read and the hand-off carries,
came from the flow's merge. There the leaf cells that the partition's two
memory types share held the shapes of both memories. The partition's final
stage now streams it as the chip's GDS is streamed (tools/corr.mk,
flow/ddt_chip/merge_gds.py): the final DEF with the kit's cell stream and
the streams of the two memories, one definition of each name, and a cell
that differs between the memories on a drawn layer kept under a name of
its own. On the final layout 36 names come from both memory streams; all
36 are equal on every drawn layer, so none is renamed (one,
RSC_IHPSG13_CDLYX1, differs only on the outline layers 189/4 and 235/4).
The stream has 351 cells.

The same cell check that the chip's GDS passes (flow/ddt_chip/check_cells.py,
``make corr-gds-check``) passes on it::

    PASS: one definition per name, and every dropped version equal on the drawn layers

and fails on the flow's own partition GDS (6_final.gds of the same
layout)::

    error: RSC_IHPSG13_INVX4: equal to none of its 2 sources
    ...
    FAIL: 36 errors

Sign-off's drc (with the kit's extra rules) and lvs of the partition passed
on the new stream before the release run (``--only drc,lvs`` on the
working build: drc 3 of 3 items in 3344 s, lvs 11 of 11 in 491 s). That
stream differs from the release run's only in the date fields of its
library and structure records (352 records, compared record by record),
so the extra rules, which the release run leaves out, were passed on the
same geometry. The chip's GDS
now takes the partition, its memories included, from this stream: 182 names
there come from more than one stream, and three leaf cells of the
partition's two-port memory that differ from the top's own memories on a
drawn layer are kept as RM_IHPSG13_2P_BLDRV_CORE_ddt_corr,
RM_IHPSG13_2P_BLDRV_ddt_corr and RM_IHPSG13_2P_COLCTRL2_ddt_corr.

On a clean clone whose build folder is a link, the first release start
stopped here: the flow's KLayout technology names its LEF files relative to
the resolved results folder, the merge joined them to the link's path, and
the merge refused the DEF (``merge: 60 macros without LEF``). Both GDS
steps now resolve the folder first (da4d068).

Partition SDC in the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off copied constraints/ddt_corr_func.sdc and _shift.sdc, which
source the sign-off command's helper for the port budgets. ``make
handoff`` now writes each mode's SDC from a timing session on the final
database (flow/handoff/constraints.tcl: the Liberty and final-stage
extraction of all three corners, the mode's SDC read, then written out).
The budgets stand as numbers with the register that the helper chose as
reference pin, for example::

    set_input_delay 4.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {g_engine[1].u_engine.ring[1094]$_DFFE_PN0P_/CLK}] [get_ports {bc_block[0]}]

The target fails when a written file still names the helper, and when the
file gives an error or a warning read alone with the hand-off netlist and
the slow Liberty (flow/handoff/constraints_alone.tcl). Both checks were
seen to fail: the grep finds ``source /opt/signoff/sdc.tcl`` and
``at_mean_arrival`` in the committed SDC, and a written SDC with one line
added for a missing port gave ``[WARNING STA-0366] port 'no_such_port' not
found.`` The committed constraints are unchanged. The manifest names both
files as written, with the constraints, the final database and the three
extractions as their sources.

Scan configuration run
~~~~~~~~~~~~~~~~~~~~~~

The scan_config run turned every assertion off from byte 12 of each packet,
because the pad registers' frame-length assertion counts core edges as byte
times in that configuration. The bench's simulator cannot turn off one
assertion: in a probe with two named assertions, Verilator 5.046 turned
both off when asked for one (Poppy turned off only the one named). The
assertion is therefore qualified by the scan configuration instead, an
assertion-only change to the frozen RTL (ef6a4db): while test_mode is high
it allows four core edges to a byte time. The bench no longer turns any
assertion off. scan_config passes with every assertion on, in Verilator
(sign-off's build of the bench) and in Poppy from a random two-state
start; with the bound one lower (4 x 60 - 1 core edges), the assertion
fires in that run (Poppy). Both levels' equivalence checks passed on the
CI run below.

CI
~~

``.ci/run`` on a clean clone of da4d068, with an empty environment but
PATH, PDK_ROOT and FLOW_HOME, passed in 1792 s (30 minutes, on seven cores
beside the release run): bench 13 of 13 and 18 of 18 items, coverage and
mutants at both levels, the layout through the timing ECO, the floorplan
check, the routed checks and the equivalence of both levels.

The run
-------

The run built da4d068 from a fresh clone, with build/ a new, empty link
to a folder under /var/cache and nothing else in it, and ran at a pinned
thread count on eight cores::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

Nothing that it read changed while it ran. A first start on ef6a4db
stopped at the partition's GDS merge (see Partition GDS above) and was
started again on da4d068; no other start was made.

Wall time
~~~~~~~~~

=====================================================  ==================
Part                                                   Wall time
=====================================================  ==================
model tests, four-state simulation, both flows to      about 21 minutes
GDS, scan shift simulation, floorplan check
partition sign-off (``--release``)                     40 min 0 s
top sign-off (``--release``)                           72 min 58 s
measurements, equivalence, hand-off views              about 2 minutes
whole run                                              2 h 15 min 47 s
=====================================================  ==================

Its first 33 minutes shared the machine with the CI run below (on the
other seven cores) and with the drc check of the working build; the rest
ran alone.

Verdicts
~~~~~~~~

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddt_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddt_chip: 31 passed; not applicable: frozen, rebuilt, faults

Every check that ran passed at both levels; the record check compared
each level's main figures with runs/signoff.csv and passed. The release
bars leave out two things that the earlier whole runs took, as sign-off
notes: the kit's extra drc rules at both levels (``this is a release of
over 10,000 cells``), and the density rules at the partition. The
partition's extra rules passed on the same geometry before the run (see
above); the top's have not been run on this outline.

Own scripts
~~~~~~~~~~~

Every one passed in the run::

    XPROP 7688 checks of pkt_out_clk, pkt_out_frame, pkt_out_data[7:0], scan_out[7:0] and the partitions' busy and result ports over 24 blocks
    XPROP PASS
    SCAN 14101 shift cycles at 20.0 MHz, 512 bits compared a chain at least
    SCAN PASS
    PASSED: 0 checks failed        (floorplan check, four times: each level placed and routed)
    corr_clock slow: PASS
    corr_clock fast: PASS
    chip_clock slow: PASS
    chip_clock fast: PASS
    flat slow: PASS
    flat fast: PASS
    rail drop over the levels (limit 3.0%)
      VDD: ddt_chip 1.305% + ddt_corr 0.182% = 1.487%
      VSS: ddt_chip 1.161% + ddt_corr 0.195% = 1.356%
    ddt_corr: eqcheck exit 0 after 13 s
    ddt_chip: eqcheck exit 0 after 2 s
    ddt_corr: 12 views, sign-off PASS, 4 sources unchanged since that run
    ddt_chip: 12 views, sign-off PASS, 7 sources unchanged since that run

The scan shift simulation ran all eight chains (5,653 to 5,656 flops
each, top segment and partition chain). The floorplan check passed on the
placed and routed DEFs of both levels. The clock reports list 15 gate
enables, each within one cycle, at both corners.

Figures beside the README's
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's figures before this run came from runs 17 and 18. The final
DEFs of the release run have the same SHA-256 as the DEFs that those runs
read (partition 16ac5e10..., top f0306e29...), so the layouts are the same,
and the clock tables and the integration notes' figures stand as
generated from them.

============================================  ======================  ======================
Figure                                        Runs 17 and 18          Release run
============================================  ======================  ======================
partition setup / hold (ns)                   +0.476 / +0.080         +0.476 / +0.080
top setup (ns)                                +0.077                  +0.077
top hold func / shift, fast (ns)              +0.052 / +0.089         +0.052 / +0.089
flat setup slow / fast (ns)                   +0.077 / +2.515         +0.077 / +2.515
flat hold slow / fast (ns)                    +0.194 / +0.052         +0.194 / +0.052
insertion, pad to latest flop, slow (ns)      4.088                   4.088
skew partition / core domain, slow (ns)       0.161 / 0.229           0.161 / 0.229
trunk spread slow / fast (ps)                 4 / 3                   4 / 3
static drop in all, VDD / VSS                 1.487% / 1.356%         1.487% / 1.356%
current density, worst share of the limit     15.5%                   15.5%
power, chip / partition (mW)                  248.2 / 54.0            248.2 / 54.0
coverage lines / branches, chip (%)           99.2 / 98.0             99.2 / 98.0
mutants all / control, chip                   26 / 17                 26 / 17
mutants all / control, partition              26 / 15                 26 / 15
bench run time, top (s)                       22.4                    25.9
die area, partition / chip (um2)              2,199,352 / 15,082,956  2,199,352 / 15,082,956
============================================  ======================  ======================

The bench time is the one figure that moved: it is wall time of the
simulator, not of the design, and it stays under the 40 s limit.

GDS files
~~~~~~~~~

From build/handoff/MANIFEST.json of the run (commit
da4d068c7c1cd1a8f5e6fd797159ad714271fa09)::

    ddt_corr/ddt_corr.gds  9a8392557aa0da671eb783c1dcf162792507f467b8a9b2230c26f7a5f8d1483d
    ddt_chip/ddt_chip.gds  7506fe08ec7e1dc9391c0bd0bad523a3ac448b30f2a48ad589f1060d0da767ad

Both GDS files carry the date of their writing, so a rebuild gives other
checksums; the geometry of the partition's stream was compared above.

Noticed
-------

The project's own static-drop run (flow/measure/power_grid.tcl) takes its
sources where the core grid's straps to the pad ring cross any supply pad
cell, since every supply pad carries the vdd and vss rails of the ring:
8 points on VDD and 12 on VSS in this run. The VDD points lie over VSS,
IOVSS and IOVDD pads, 25 to about 620 um along the pad ring from the nearest
VDD pad, so the resistance of the pad ring's rails over that stretch is
left out of the own figures (1.487% / 1.356% in all). Sign-off's ir
check, with its own sources, passed at both levels. This is listed, not
mended, in this release.

Release 1.0 by its own target, after release 1.1's work
-------------------------------------------------------

On 2026-12-25 a fresh clone of 6537076 (release 1.1's work in progress,
release 1.0's RTL, constraints and flow scripts as they were), with build/
a new, empty link to a folder under /var/cache and an empty environment
but PATH, PDK_ROOT, FLOW_HOME and an empty HOME, ran::

    make signoff-1.0 SIGNOFF_FLAGS=--release THREADS=8

It ended with exit 0 in 4 h 33 min, on a machine shared with release
1.1's runs (a load of up to 19 on 15 cores)::

    SIGNOFF PASS ddt_corr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ddt_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
    ddt_corr: 12 views, sign-off PASS, 4 sources unchanged since that run
    ddt_chip: 12 views, sign-off PASS, 7 sources unchanged since that run

with the scan shift simulation, the four-state simulation, the floorplan
check, the clock and flat timing measurements, the own static drop and
the equivalence checks passing. The lock check was not applicable there,
since the clone stood outside the folder that holds the locked limits;
one check fewer passed at each level than in the release run for that
reason alone. The final DEFs have the SHA-256 of the release run's
(partition 16ac5e10..., top f0306e29...), so make still rebuilds release
1.0's layouts exactly. The bench noted 50 s for the partition's runs and
57 s for the chip's on the loaded machine (25.9 s at the release run).

Tag
---

v1.0 marks the commit that carries this record. Its design inputs,
everything but runs/, doc/ and the README, equal those of da4d068, which
the run built (``git diff --stat da4d068 v1.0 -- . ':!runs' ':!doc'
':!README.md'`` is empty).
