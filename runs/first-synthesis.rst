First synthesis and the sizing parameter
========================================

The first complete RTL of the partition (commit b01b156) was synthesized
with the synthesis script of commit 034da76, at the slow corner and
7.82 ns, every RTL register kept by name and no clock gating. The top's own
logic was synthesized from the working tree of the same morning, whose top
units were committed as e377c89, with a stand-in timing view of the
partition.

=====================  ========  =========  ===========================
Level                  Cells     Registers  Standard-cell area (mm2)
=====================  ========  =========  ===========================
ddt_corr, ENGINES = 2  85,379    16,707     1.46 (0.24 more in macros)
ddt_corr, ENGINES = 1  45,898    --         0.69
ddt_chip, own logic    12,071    3,121      0.23
=====================  ========  =========  ===========================

The chip comes to 4 x 85,379 + 12,071 = 353,587 cells at ENGINES = 2 and
4 x 45,898 + 12,071 = 195,663 at ENGINES = 1, against the specification's
estimate of about 112,000. One engine a partition would come nearer, but it
serves 16 satellites, and the specification's 32 satellites and its goal of
32 reports a millisecond with 32 slots busy need two. ENGINES stays at 2.

Cause
-----

Most of the cells are per-slot state in flip-flops: the engine's four slot
contexts were worked on in place, so every context field had a read
multiplexer and a write enable (about 24,000 cells an engine), and the
tracking unit held seed sets, loop state and record copies in flip-flops
(about 33,000 cells, 7,480 registers). Each enabled flip-flop maps to three
cells in this kit, which has no flip-flop with an enable pin.

Fix
---

The engine's contexts now rotate through fixed register positions, so the
working slot needs no multiplexer; the tracking unit's slot state moves
into the partition store, a 512x32 single-port macro in place of the
256x32; and synthesis infers clock gates for register banks with a shared
enable. A synthesis of the first RTL with clock gating and the partition's
reset register timed to the clock (no test-mode bypass) gave 64,013 cells,
against 85,379 without.
