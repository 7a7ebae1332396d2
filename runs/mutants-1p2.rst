Mutants of the top for release 1.2
===================================

The top's mutants check on release 1.2's mended RTL (default draw) caught
25 of 30 and 15 of 20 in control logic, one short of the bar of 26 (run 37,
mends-1p2). The five survivors of the 30:

======  ================================================  =========================================
Mutant  Change                                            Outcome
======  ================================================  =========================================
11      bit 0 of u_cap_d.occupancy stuck at 1 in          equivalent, proved for ddt_capture
        ``occupancy >= 10'd512``
12      ``~reset_n`` stuck at 1 in the gate enable of     caught by the chip gating bench
        u_corr1's engine 0 (the gate always open)         (engine_stop, engine 0)
24      u_cap_d.u_drop_sync.stage1 never reset            equivalent within the interface note's
                                                          reset rules, not proved
28      u_corr3.u_track.wr_valid never reset              equivalent within the same rules, not
                                                          proved
30      the drain_read term of u_corr3's engine 0 busy    equivalent from a reset, proved for
        stuck at 0                                        ddt_engine
======  ================================================  =========================================

Chip gating bench
-----------------

tests/unit/chip_gating drives the chip at its pins alone and is listed as
an extra bench of the top. Its engine_stop case loads slot 0 of every
engine at 1023/1024 chip a sample, so that each lag interval ends every 16
blocks, and after block 24 clears the SLOT_ENABLE bits of one engine in
every partition for 40 blocks. SLOT_ENABLE only gates clocks (interface
note, Top registers), so the stopped engine must make no record, and its
code must stand still: after the restart its interval ends lie 40 blocks,
or 8 within the interval, later than before the stop. The run checks both,
and that the running engines keep their intervals. Two runs stop engine 0
and engine 1, so that every engine gate of the chip is covered.

With mutant 12 the gate stays open, the engine goes on through the stop
and its records keep the old intervals::

    ERROR partition 1 engine 0: record of block 33 while every slot of the engine is disabled (blocks 25 to 64)
    ERROR partition 1 engine 0: record of block 81 after the restart is 0 blocks off the intervals before the stop, expected 8 +- 2 for a stop of 40 blocks

On the unmutated RTL every stopped engine shows records of blocks 17, 73,
89, 105 and 121, and every running one 17, 33, 49 up to 113.

Each survivor was applied by hand to one instance in a scratch copy of
build/eco12/src/rtl (a renamed copy of the module for that instance), and
``tests/unit/chip_gating/run.sh`` ran both runs from an all-zeros and an
all-ones start on each copy:

=======================  ============================  ===========================
RTL                      engine_stop, engine 0         engine_stop, engine 1
=======================  ============================  ===========================
release 1.2, unmutated   pass (both starts)            pass (both starts)
mutant 11                pass                          pass
mutant 12                fail (both starts)            pass
mutant 24                pass                          pass
mutant 28                pass                          pass
mutant 30                pass                          pass
=======================  ============================  ===========================

A run takes 0.5 to 0.8 s (324 us simulated). Building the chip and running
both runs from both starts takes about 22 s on two threads.

Mutants 11, 24, 28 and 30
-------------------------

No test at the pins can reach these. Mutants 11 and 30 were proved equal
to the RTL of their module on release 1.2's copy with ``make -f
tools/tools.mk eqcheck-mutant-occupancy eqcheck-mutant-occupancy-bad
eqcheck-mutant-busy eqcheck-mutant-busy-bad
EQ_MUTANT_SOURCE=$PWD/build/eco12/src``:

================================  ==========================  ===========  ============
Mutant                            Module, assumption          Proof        Bad input
================================  ==========================  ===========  ============
11 (occupancy bit 0 at 1)         ddt_capture, any start      equal, 1 s   differs, 1 s
30 (busy without drain_read)      ddt_engine, from a reset    equal, 27 s  differs, 30 s
================================  ==========================  ===========  ============

- 11: a compare against 512 on a 10-bit count reads bit 9 alone.
- 30: drain_read rises with pass_end, rotate follows and raises
  drain_write, which stays high two cycles beyond drain_read. A probe in
  a scratch copy of the engine found drain_read the only busy term in none
  of its 2,784 to 4,065 high cycles in each engine of the four gating
  runs.
- 24: as for release 1.0 (tb/README.rst, Surviving mutants). Every reset of
  the capture's core side clears drop_gray first or at the same instant,
  so the first core edge inside the reset loads 0, and the count can move
  only 512 words after the ADC side's release.
- 28: wr_valid is a one-cycle pulse that the tracking unit loads from its
  direct-loop write at every edge, and that write needs lane A busy with a
  direct update, which the reset clears. Every reset of the partition
  opens its gate (specification, Clock gating), so the first edge inside
  the reset loads 0. Between the reset's assertion and that edge the
  mutant holds the cycle before, and its only readers, the engines, are in
  the same reset.

Mutants 24 and 28 differ only after a reset that no clock edge sees, which
the interface note's minimum for rst_n (4 clk_core cycles, clk_core
running) and the fixed soft reset lengths rule out. No proof was run for
them.

Result
------

The mutants check alone, with the gating bench listed as an extra bench of
the top, on release 1.2's copy (three cores, 1646 s)::

    signoff run signoff/ddt_chip_1p2.toml --only mutants -j 3 --out ../so_mut
    FAIL  mutants      2 of 3 items passed, 1646 s
            all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control  75 % (at least 70), 15 of 20 caught (2 others proved equivalent)
            fail pending/all: nothing fails under the pending row ddt_chip_1p2:mutants:all: remove the row

Mutant 12 was caught by tb_chip_gating's run case=engine_stop,engine=0,
and the survivors are 11, 24, 28 and 30. The only failing item was the
pending row, which this change removes; the check was not run again
after that. It ran on the bench before its unused packet fields were taken
out, and the run script then gave the same outcomes on the unmutated RTL
and on all five copies.

=======================  =====================  ======================
Mutants of the top       Chip bench alone       With the gating bench
=======================  =====================  ======================
all (bar 26 of 30)       25                     26
control (bar 14 of 20)   15                     15
=======================  =====================  ======================

Open
----

- At a release the mutants of the design's own bench alone count, 25 of
  30; the chip bench is locked.
- Mutants 24 and 28 have an argument, not a proof.
- The control survivors 94, 98, 103, 107 and 108 (all in ddt_track) were
  not looked at here; control passes with 15 of 20.
- The interface note does not say what a slot does when SLOT_ENABLE is
  cleared while its PRN is still set; the bench takes "only gates clocks"
  to mean that the slot stops where it is and goes on from there. Nor do
  the documents give the block in which a gate closes after its slots are
  disabled ("until its partition's busy is low"), so the bench allows two
  blocks either way.
