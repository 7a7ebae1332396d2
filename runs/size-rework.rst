Size rework of the partition
============================

The first RTL of the partition synthesized to 85,379 cells (first
synthesis record). The engine and tracking unit were reworked (commit
868608a): rotating slot contexts in the engine, slot state in the
partition store, and a reset register that synthesis can time, so that
it infers clock gates. Synthesis with the script of commit 034da76 and
clock gating on, slow corner, 7.82 ns:

==========================  ==========  ===========  =========================  ===========
Version                     Cells       Clock gates  Cell and macro area (mm2)  Worst slack
==========================  ==========  ===========  =========================  ===========
first RTL, ENGINES = 2      85,379      2            1.70                       -1.31 ns
first RTL, gating, reset    64,013      2,685        1.56                       --
reworked, ENGINES = 2       42,655      1,274        1.12                       -0.96 ns
reworked, ENGINES = 1       24,878      --           0.63                       --
==========================  ==========  ===========  =========================  ===========

Worst slack is synthesis's own estimate with ideal clocks and fan-out
wires, before any repair. By unit, one engine came to 15,801 cells and the
tracking unit to 10,148, each synthesized alone with gating.

The chip now comes to 4 x 42,655 + 12,071 = 182,691 cells at ENGINES = 2,
and 4 x 24,878 + 12,071 = 111,583 at ENGINES = 1. One engine a partition
would meet the specification's estimate of about 112,000 almost exactly,
but it serves 16 satellites, and neither the specification's 32 satellites
nor its goal of 32 reports a millisecond with 32 slots busy can then be
met. ENGINES stays at 2; the partition's planned size in its locked limits
(46,000 cells) fits it.
