Third pass: the top through drc, mutants and lvs
================================================

Rebuild
-------

Both levels were rebuilt from the committed files into an empty build
folder at eight threads: the partition to its final stage and views, the
top to its final stage, and the top's GDS with seal ring and fill. The
top's figures equal run 13's. The setup slack is +0.06 ns at the final
stage. The project's own measurements (build/measure, with the top's
extraction from its whole run below) give these figures:

- insertion delay: 4.214 ns slow, 1.835 ns fast;
- core-domain skew: 0.300 ns slow, 0.156 ns fast;
- trunk spread at the partition-entry gates: 0 ps;
- flat timing: passes at both corners;
- static drop: 1.551% VDD and 1.933% VSS in all;
- grid current density: at worst 14.9% of the technology LEF's DC limit
  (TopMetal2, VDD, at the top).

The router's standalone check (drt::check_drc) finds no violation on this
build's final database. The ten faults that it listed on run 13 were not
seen again.

CI had failed on the floorplan check. The check counted the 83
synchronizer first stages as flops without scan, although the scan swap
keeps them off the chains since b3b95ce. It now takes the same name
pattern from the top's scan targets (1ac77cb).

Partition
---------

The partition's whole run with ``--record`` (build/signoff/ddt_corr) on
the rebuilt layout::

    PASS  lvs          11 of 11 items passed, 833 s
    PASS  gatesim      20 of 20 items passed, 1435 s
    PASS  mutants      2 of 2 items passed, 1486 s
    SIGNOFF PASS ddt_corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.340 ns, hold +0.055 ns, 43,172 cells at synthesis, 54.2 mW,
drc with the kit's extra rules passing.

Mutants
-------

No bench run drove test_mode, so two of the top's five survivors lay in
the scan configuration. The new scan_config run holds test_mode at 1 and
drives the ADC and packet-in inputs on clk_core. It checks at the pins
that pkt_out_clk keeps four core cycles, that pkt_out_data and
pkt_out_frame change only at the core edge that raises pkt_out_clk, and
that packets start with their type and length. It catches mutant 23, which
holds the core input of the pad registers' clock select. A scratch copy
with that mutant failed the run in all three rounds, and the unmutated
copy passed.

==========================  =============  =============
Mutants of the top          Run 13         This pass
==========================  =============  =============
all (bar 26 of 30)          25             26
control (bar 14 of 20)      17             17
==========================  =============  =============

Sign-off notes that the design's own bench alone catches 83.3% (25 of
30), because one catch comes from the extra bench run (loop_length). A
release counts only the design's own bench. The survivors, each with the
reasoning (not a proof) for why no short test reaches it:

- 10: occupancy bit 0 in a compare against 512, which reads bit 9 only;
- 15: the test-mode select of the translated capture reset, whose effect
  reaches only the status words, which the scan_config run cannot read;
- 24: a drop synchronizer's first stage without reset, which takes its
  source's reset value at the first core edge of any reset;
- 29: the drain_read term of an engine's busy output, which the other
  terms cover in every cycle.

Records come in the scan configuration only from a random start state,
since the memories are off there. Two weaknesses found while writing the
run are in the design review. The pad registers' assertion counts core
edges as byte times there, so the run cuts every packet after 8 bytes. A
translated capture soft reset still acts on the sequencer.

drc of the top
--------------

The first drc of the top (build/so/drc1, the kit's main and density
rules, 4034 s) left two rules open::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
         (All features are on a drawing grid of 5 nm)'
    note: not counted: 1064 markers inside black boxes, where a bond pad meets its I/O cell

- M2.j: Metal2 covered 32.62% of the die. The pad ring is about a quarter
  of the die, and its cells use little Metal2 (the I/O fillers and
  corners none), but the fill kept out of all of it. Metal2 fill now enters
  the pad cells, corners and fillers between their own shapes (4a1c69b).
  The die's Metal2 rises to 42.17%, and its 800 um windows lie between
  26.9% and 51.8% (own count).
- metal1_pin_Offgrid: every marker lies on a Metal1 pin of
  RM_IHPSG13_1P_BLDRV, a cell of the kit's RM_IHPSG13_1P_512x32_c2_bm_bist
  memory inside the partitions. The kit's own GDS of that memory draws
  these pins on a 1 nm grid. This drc had started while the partition's
  whole run was still going, so sign-off checked the partition's inside
  as drawn. Once that run has passed on the same GDS, sign-off takes the
  partition as a black box that the run has cleared, and the rule passes
  (whole run below). For a while we took the markers for a fault of
  sign-off and listed them as a 'tool:' row with a grid check of our own
  standing in (a202930). The whole run showed that this was wrong, and
  both are gone (2745172).

The top's drc leaves out the kit's extra rules, as a release does for a
design of over 10,000 cells. The partition's own runs take them.

While writing that check we found that the GDS merge adds cells of one name
from several files together. Each standard cell used at both levels holds
its shapes twice at the top, once from the partition's GDS and once from
the kit's. Seven
memory cells also hold two versions from different memories
(RM_IHPSG13_2P_BLDRV, RM_IHPSG13_2P_BLDRV_CORE, RM_IHPSG13_2P_DLY_MUX,
RM_IHPSG13_2P_COLCTRL2, RM_IHPSG13_1P_COLCTRL2, RM_IHPSG13_1P_DLY_MUX and
RSC_IHPSG13_CDLYX1). Flattened, these differ only in the boundary layers
189/4 and 235/4, or not at all, so no drawn layer changes. The partition's
GDS has the same for RSC_IHPSG13_CDLYX1.

Whole runs of the top
---------------------

The first whole run with ``--record`` (build/signoff/ddt_chip, files of
a202930, with loop_length still in the extra bench) came after the
partition's whole run had passed::

    PASS  lvs          26 of 26 items passed, 1892 s
    PASS  mutants      2 of 2 items passed, 2109 s
    PASS  drc          3 of 3 items passed, 5580 s
            note: black boxes, not checked inside: ddt_corr (passed in .../signoff/ddt_corr/report.json)
            note: not counted: 1064 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ddt_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The mutants check noted that the bench's own runs alone caught 25 of 30,
since one catch came from the extra bench run loop_length, and a release
counts only the bench's own runs. That run takes 2.6 s, and the other
eleven take 29.2 s together, so it now stands among the bench's own runs
(d19b645). The second whole run with ``--record``, on the files of
d19b645 (build/signoff/ddt_chip2)::

    PASS  bench        18 of 18 items passed, 131 s
    PASS  gatesim      24 of 24 items passed, 307 s
    PASS  lvs          26 of 26 items passed, 2057 s
    PASS  mutants      2 of 2 items passed, 2234 s
    PASS  drc          3 of 3 items passed, 5500 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ddt_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The mutants now meet both bars by the bench's own runs. Both runs still
noted the 'tool:' row, which they had read at their start. It was removed
while they ran, since nothing failed under it. The recorded figures in
runs/signoff.csv are the same in both runs.

=============================  ==================  ==================
Figure of the top              Run 13              This pass
=============================  ==================  ==================
setup, func, slow              +0.061 ns           +0.061 ns
hold, func, fast               +0.045 ns           +0.045 ns
hold, shift, fast              +0.109 ns           +0.109 ns
mutants, all / control         25 / 17             26 / 17
lvs                            26 of 27            all pass
drc                            not run             passes
power, workload, typical       31.7 mW (top only)  248.5 mW (with the
                                                   partitions' own runs)
bench runs, wall time          48 to 53 s          39.0 s (12 runs)
=============================  ==================  ==================

The power figure now counts each partition copy with its own run's power
(54.2 mW), which sign-off reads once the partition's whole run has passed.
