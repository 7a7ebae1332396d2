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
28      u_corr3.u_track.wr_valid never reset              equivalent from a reset behind the
                                                          partition's reset register, proved
                                                          for ddt_track
30      the drain_read term of u_corr3's engine 0 busy    equivalent from a reset, proved for
        stuck at 0                                        ddt_engine
======  ================================================  =========================================

The five survivors of the 20 in control logic (94, 99, 103, 107 and 109,
all in the tracking unit) are caught by the gating bench's load_beside run
(Control survivors in the tracking unit, below).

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

Control survivors in the tracking unit
--------------------------------------

The five control survivors all sit in ddt_track, each in one partition's
instance:

======  ==========================================================  ===========
Mutant  Change                                                      Instance
======  ==========================================================  ===========
94      the send-read condition stuck at 1 for buf_tca, so any      u_corr0
        store read data in a cycle with read index 4 overwrites
        the translated carrier rate of the record being sent
99      the seed-write condition stuck at 1 for pend, so a COMMIT   u_corr3
        to one slot sets the pending flag of every slot of the
        partition
103     a_pop stuck at 1, so lane A never keeps a lag word that     u_corr1
        arrives while it is stalled by a seed register write
107     the load-window condition stuck at 0 for pre_dn, so the     u_corr0
        window of a pass that loaded keeps the direct noise power
        of the engine's previous window
109     load_pass[1] inverted for pre_first, so the window of a     u_corr0
        pass that loaded a set in engine 1 keeps the first flag of
        the engine's previous window
======  ==========================================================  ===========

None of them was caught by the chip bench or by engine_stop. In
engine_stop a single slot per engine runs, no set loads beside a running
slot, and no record field but the head is checked. The chip rules bench's
seed and partition_reset_load cases do catch 109 in the scratch copy
described below (a first record without the first flag), but that bench
reads signals inside the chip and cannot be listed as an extra bench. We
added a run, load_beside, to the chip gating bench. It drives the chip at
its pins only:

- every partition gets the same sets, so its records must equal partition
  0's beat for beat;
- slots 0 and 2 of each engine run at 1023/1024 chip a sample from block
  16 (engine 1 half a code period later, so that no record is dropped),
  and their direct and lag intervals end every 16 blocks;
- in block 30 slot 1 of each engine is committed for block 44, at a
  quarter chip a sample, with the translated code 8 chips before its epoch
  and the direct code a whole period from it, so its first lag interval
  ends in the pass that loads and no direct interval ends in the run;
- from block 46 to 96, partition 0 takes seed writes to slot 1 and
  partition 1 to its idle slot 7, in full packets of 8 and never
  committed (896 writes).

Each record is checked against the documents:

- the rates of its set, with loops off: DCA_RATE and DCA_RATE plus
  TCA_OFFSET (specification, Translated path);
- for a running slot, the first flag on its first record only and records
  a whole number of intervals after its start (interface note, Seed
  loads: a slot loads only when committed);
- for slot 1, a first record that names block 44, with the first flag and
  zero direct noise and prompt powers, since no direct interval has ended
  since the restart (units note, Windows);
- no packet-in errors and no dropped records in any packet;
- every partition's records equal to partition 0's.

The run also fails unless slot 0 of each engine has sent direct powers
before block 44, without which the zeros of slot 1 would show nothing.

Each mutant was applied by hand to its instance in a scratch copy of
build/eco12/src/rtl, where a plusarg selects it by instance path, and
load_beside ran from an all-zeros and an all-ones start:

======  ==========================  ==================================================================
Mutant  load_beside (both starts)   First messages
======  ==========================  ==================================================================
none    pass                        24 records a partition, 0 differ from partition 0's
94      fail                        partition 0 slot 4: record of block 56 has rates 01674400
                                    5a5a00b4, expected 01674400 01675f05 (the staging read of
                                    slot 1's DCO_FRAC landed in the held record)
99      fail                        partition 3 slot 0: record of block 33 has the first flag at 1,
                                    and is not a whole number of intervals after block 16
103     fail                        record 14 of partition 1 differs from partition 0's (fine
                                    delay 0xef against 0 in beat 0)
107     fail                        partition 0 slot 1: first record names block 44 with direct
                                    noise power 15153, expected 0 (slot 5: 4145)
109     fail                        partition 0 slot 5: first record names block 44 with the first
                                    flag 0
======  ==========================  ==================================================================

Mutant 103 fails on one record only. A probe in the scratch copy counted
4 lag words that waited in lane A's queue in the whole run, and in one of
them the engine's port had moved on to a drain read before the word was
taken. Such a word needs a burst of seed writes to stall lane A across a
pass end, which only back-to-back packets to one partition give, so the
catch rests on that one event and on the run's fixed timing. The run
takes 0.4 s (265 us simulated), and building the chip and running all
three runs of the bench from both starts takes 29 s on two threads.

Mutants 11, 24, 28 and 30
-------------------------

No test at the pins can reach these. Mutants 11 and 30 were proved equal
to the RTL of their module on release 1.2's copy, and 28 later in the
same way (below), with ``make -f
tools/tools.mk eqcheck-mutant-occupancy eqcheck-mutant-occupancy-bad
eqcheck-mutant-busy eqcheck-mutant-busy-bad
EQ_MUTANT_SOURCE=$PWD/build/eco12/src``:

================================  ==========================  ============  ============
Mutant                            Module, assumption          Proof         Bad input
================================  ==========================  ============  ============
11 (occupancy bit 0 at 1)         ddt_capture, any start      equal, 1 s    differs, 1 s
30 (busy without drain_read)      ddt_engine, from a reset    equal, 27 s   differs, 30 s
28 (wr_valid without reset)       ddt_track_reset, from a     equal, 390 s  differs, 26 s
                                  reset, test_mode at 0
================================  ==========================  ============  ============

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
running) and the fixed soft reset lengths rule out.

Mutant 28 is now proved. Its change takes three lines, so
``eqcheck-mutant-wr_valid`` applies a patch (tools/eqcheck) that makes
wr_valid a plain flip-flop loading dir_wr, as sign-off's mutant does. Two
plainer jobs did not give a proof:

=====================================  ==============================  =================
Job (mode reset, one tick of rst_n)    Result                          Time
=====================================  ==============================  =================
ddt_track alone                        differs at wr_valid's clear     63 s, one thread
ddt_corr, scan_en and test_mode at 0   no answer, budget used up       851 s, one thread
ddt_track behind the reset register    equal                           390 s, three
=====================================  ==============================  =================

Alone, the unit can take a reset at any later tick, and the golden's
wr_valid then falls at once while the mutant's holds until the next
edge. A constant rst_n after the reset is refused (``rst_n in both
constants and reset would never leave reset``). The partition holds the
answer (its reset register asserts at once and releases at an edge, and
the engines read wr_valid only out of that reset), but eqcheck found no
relation between the registers of the whole partition within its budget.
The last job puts ddt_track behind a copy of the partition's reset
register and masks wr_valid with it, as the engines' own reset does
(tools/eqcheck/track_reset.sv). It proved the mutant equal from a reset
with test_mode at 0, and the same job with the reset value of wr_valid at
1 (``-bad``) differed at wr_valid (exit 1, 26 s). The commands were ``make
-f tools/tools.mk eqcheck-mutant-wr_valid eqcheck-mutant-wr_valid-bad
EQ_THREADS=3 EQ_BUDGET_S=540 EQ_MUTANT_SOURCE=$PWD/build/eco12/src``.

No proof was run for 24. ddt_capture alone would show the difference
after a reset of its core side while the ADC side runs, which the reset
controller never gives: the pin reset clears both sides at once, and a
capture soft reset asserts the ADC side a cycle before the core side and
releases it after. A proof would take the reset controller and the
capture together, on the core and ADC clocks.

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
pending row, which that change removed. It ran on the bench before its
unused packet fields were taken out, and the run script then gave the
same outcomes on the unmutated RTL and on all five copies.

With load_beside added to the gating bench's runs under [[extra_bench]],
after ``make eco12-src`` (three cores, 1206 s, 20 min 9 s wall)::

    signoff run signoff/ddt_chip_1p2.toml --only mutants -j 3 --out /var/cache/ddt-h6/so_mut
    PASS  mutants      2 of 2 items passed, 1206 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

mutants.csv gives tb_chip_gating.case=load_beside as the catching run of
94, 99, 103, 107 and 109, and tb_chip_gating.case=engine_stop,engine=0
for 12. The survivors of the 30 are again 11, 24, 28 and 30, of which 11,
28 and 30 are proved equal by the project's own equivalence targets and
24 is argued only.

=======================  =====================  =============  ================
Mutants of the top       Chip bench alone       engine_stop    and load_beside
=======================  =====================  =============  ================
all (bar 26 of 30)       25                     26             26
control (bar 14 of 20)   15                     15             20
=======================  =====================  =============  ================

Open
----

- At a release the mutants of the design's own bench alone count, 25 of
  30 and 15 of 20; the chip bench is locked.
- Mutant 24 has an argument, not a proof. The proof of 28 rests on the
  harness's model of the partition: that the engines ignore wr_valid
  while reset_n is low, which their asynchronous reset gives, was read
  from the RTL and not proved.
- Mutant 103 is caught by one record of one run. A change in the write
  stream or the block timing can lose that catch without any fault in the
  design.
- The interface note does not say what a slot does when SLOT_ENABLE is
  cleared while its PRN is still set; the bench takes "only gates clocks"
  to mean that the slot stops where it is and goes on from there. Nor do
  the documents give the block in which a gate closes after its slots are
  disabled ("until its partition's busy is low"), so the bench allows two
  blocks either way.

Mutants of the partition for release 1.2
========================================

The partition's mutants check on release 1.2's RTL (default draw) passed
its bars with six survivors, all in ddt_track: 15, 26, 28 and 34 of the
30, and 90 and 94 of the 20 in control logic. Line numbers are those of
build/eco12/src/rtl/ddt_track.sv.

======  ================================================  =========================================
Mutant  Change                                            Outcome
======  ================================================  =========================================
15      ``pass_start`` stuck at 1 in the age count of     not caught: scan_age catches the change
        one slot's waiting scan (line 1895)               made for every slot, not this one
26      bit 21 of the constant upper half of the record   cannot be seen at the ports
        copy's noise word, ``{16'd0, pre_dn}``, set
        (line 1603, default item of the copy steps)
28      ``b_e`` stuck at 1 in pre_busy (line 1496)        not seen at the ports, not proved
34      the store offset that marks the direct noise      caught by load_powers and scan_age
        word of a loaded slot, OFF_DN, with bit 2         (the check names scan_age)
        inverted (line 511)
90      the step 5 match of the post sequence stuck at    seen only on an exact coincidence of
        1 for div_zero (line 1432)                        powers, no test
94      ``pre_done[0]`` stuck at 1 in the clear of        equivalent within the interface note's
        ``w_pre[0]`` (line 301)                           pass spacing, not proved
======  ================================================  =========================================

Mutant 26 names line 1603 in the check's list, but the changed pin is the
default input of the copy's data multiplexer, and bits 31:16 of that input
are the constant zeros of the noise word.

New cases
---------

Two cases of tests/unit/partition_rules/tb_partition_rules.sv are added to
run.sh and to the partition's extra bench, and the first record check of
every case is tightened.

- First record check: a loaded slot's prompt and noise powers read as 0
  until written (unit note, Windows), so a first record whose lag interval
  ends in an earlier pass than the slot's first direct epoch must carry 0
  in beat 3 bits 15:0 and beat 4 bits 31:0.
- load_powers: in each slot a set runs until its first record carries the
  powers of a direct interval (checked to be non-zero), and a second set
  then loads into the slot with its first lag epoch about 360 blocks ahead
  of its first direct epoch. Mutant 34 never marks the noise word, so the
  second set's record carries the first set's noise power.
- scan_age: every slot but 0 ends its lag interval in one block and slot 0
  in the next, and the broadcast then stops for 3,000 cycles after the
  pass of slot 1. No waiting scan has seen four pass starts of its own slot,
  so slot 0 must go next (unit note, Lag scans). When it queues, at most
  two scans whose records have not left can be ahead of it.

Each mutant was applied by hand to a copy of build/eco12/src/rtl outside
the repository, and the bench was built from each copy at ENGINES = 2. The
runs below start from all ones with assertions off, as the check runs the
mutants, with the seeds of the extra bench entries:

==============================  =====================  ==============================
RTL                             load_powers, seed 2    scan_age, seed 2
==============================  =====================  ==============================
release 1.2, unmutated          pass                   pass (order 4 0 1 2 3 5 6 7)
mutant 34                       fail (8 errors)        fail (8 errors)
mutant 15, every slot           pass                   fail (order 4 1 2 5 6 0 3 7)
mutant 15 as the check draws    pass                   pass (order 4 1 0 2 3 5 6 7)
==============================  =====================  ==============================

With mutant 34 the reloaded slot 0 shows, for example::

    ERROR cycle 8550: slot 0 reloaded at block 21011: slot 0 PRN 20 first record of block 21013, before the first direct epoch (block 21371), has direct noise power 885 and prompt power 0, not 0

Mutant 15 was first applied by hand to the age count of every slot
(``1'b1 && pass_slot == ...``). That copy counts every cycle in which the
pass slot is the slot's own, the waiting scans of slots 2 and 6 age during
the stop and go first, and scan_age fails::

    ERROR cycle 10278: scan age: records of slots 4 1 2 5 6 0 3 7, slot 0 at position 5 with 0 records sent before it queued, so it did not go next

The check's mutant changes the expression of one slot alone. Its scan_age
run (the check's own build, repeated with ``+signoff_mutant=15``) sends
slot 1 ahead of slot 0 and nothing else (a copy changed for slot 1 alone
gives the same order), so slot 0 is third, inside the
case's allowance of two scans ahead of it, and the run passes. With
assertions on, the every-slot copy also stops nearly every case on the
tracking unit's lag deadline assertion, which the check does not
simulate. From
the all-ones start of the store, the tightened first record check also
fails with mutant 34 in 12 of the 18 earlier cases that were run
(slip_count, start_order and scan_order among them).

Survivors without a test
------------------------

To see what the other four change at the ports, a copy of the bench wrote
busy, res_valid, res_first, res_last and res_data in every cycle. Every
case of the bench but write_rate, record_rates, write_load and test_mode
ran at seed 1 on each mutant and on the unmutated RTL. The traces of
mutants 26, 28, 90 and 94 were the same as the unmutated RTL's in every
cycle, 2.39 million cycles over 20 cases.

- 26: the record sender keeps bits 15:0 of the noise word alone
  (``buf_dn <= st_rdata[15:0]``), and no other read reaches that word,
  so the changed bit is stored and never read.
- 28: for engine 0 the lost term is covered by ``w_pre[0]`` and
  ``w_load[0]``, which stay high until the job that it names is done. For
  engine 1 the mutant adds engine 0's slot state read and seed load to
  pre_busy[1], which can only hold back engine 1's direct update by a few
  cycles inside the window. A probe in which engine 0 loads in the pass
  of engine 1's direct epoch, in four slot pairs, gave the same traces.
  The documents give no cycle for the direct update or for busy, so no
  test at the ports can tell.
- 90: div_zero is loaded again in every step of the post sequence, so in
  step 21 it holds ``2*P[k*] - tmp_a - tmp_b == 0`` with tmp_a holding the
  denominator and tmp_b the translated noise word. Because k* is the first
  largest power, the denominator is never 0 for k* in 1 to 30, so the
  mutant differs only where ``P[k*-1] + P[k*+1]`` equals the translated
  noise word and the fine delay is not 0 anyway. No test was written for
  that coincidence.
- 94: ``w_pre[0]`` falls one cycle after it rises, but in that cycle lane B
  is idle and takes engine 0's slot state read at once, since every window
  job ends before the next pass_done (unit note, Windows) and no record copy
  can start before the drain ends. The lane B job term of pre_busy then
  stands in for ``w_pre[0]``. It differs only for passes closer than 72
  cycles, which the interface note rules out. No proof was run: at the
  tracking unit's ports pass_done is free, and so is the pass spacing.
- 15: the check's mutant ages slot 1 in every cycle in which the pass slot
  is 1, so slot 1 goes first as soon as it waits, while the unit note lets
  it go first only after four pass starts of slot 1. A test must show slot
  1 overtaking a lower slot that was certainly waiting, which the port
  gives only through the record order. scan_age does not separate that
  from a scan already started, so no run of the bench catches it yet.

Result
------

The mutants check alone, with load_powers and scan_age added to the
partition's extra bench, on release 1.2's copy (three cores, 906 s)::

    signoff run signoff/ddt_corr_1p2.toml --only mutants -j 3 --out /var/cache/ddt-h5/so_mut
    PASS  mutants      2 of 2 items passed, 906 s

========================  ==================  ==================
Mutants of the partition  Before              With the two cases
========================  ==================  ==================
all (bar 26 of 30)        26                  27
control (bar 14 of 20)    18                  18
========================  ==================  ==================

Both counts include the extra benches. The design's own bench alone
catches 76.7% of all and 90.0% of control, as the check notes. Mutant 34
was caught by tb_partition_rules case=scan_age,seed=2, through the
tightened first record check. The survivors are 15, 26, 28, 90 and 94.

Open
----

- Mutant 15 survives. A case that makes slot 1's scan wait, with slot 0
  queued behind a scan whose record has certainly not been sent, is still
  to be written.
- Mutants 28 and 94 have an argument and cycle-equal port traces, not a
  proof. Mutant 90 has neither a test nor a proof.
- The two new cases ran on the mutant copies at ENGINES = 2 only, and on
  the unmutated RTL at ENGINES = 1, 2 and 3 one run each. run.sh lists them
  at all three sizes and was not run in full here.
- After the check ran, load_powers' PRNs were changed, because at
  ENGINES = 3 slot 10's two sets had the same PRN and the case failed on
  the unmutated RTL. The changed case was run again by hand on the
  unmutated RTL and on mutant 34 (fails with 8 errors, as above), but the
  check was not run again.

Mutants at the chip's pins for the partition (patches 01 to 11)
===============================================================

The chip bench is the design's own bench at both levels, and at a release
only it counts. With its gating part (eco/1.2/bench-gating.patch) it
catches 23 of the partition's 30 drawn mutants and 18 of 20 in control
logic, under the bar of 26. Its survivors at the partition are 12, 15, 17,
22, 26, 28 and 34, the same draw as before on release 1.2's final RTL
(patches 10 and 11 moved the line numbers by four). The partition rules
bench catches 12, 17, 22 and 34 at the partition's ports, which the chip
bench cannot reach, so four cases were added to the chip gating bench
(tests/unit/chip_gating), written from the documents at the chip's pins
alone:

- scan_order: in two rounds, lag intervals of several slots end together
  in eight patterns; of two slots whose intervals end in one block, the
  lower slot whose pass is no later must send its record first (units
  note, Lag scans), and each record is its set's first at the block its
  set gives.
- start_bits: START_BLOCK values a power of two either side of a near
  block, for each of the 24 bits and both signs of the distance, spread
  over the four partitions; 340 of 436 loads are held to the exact block
  of the modular rule, the others (starts already past) to a range.
- slip_count: the translated ADC runs 0.32% fast and then 1.0% slow, and
  each record's slip count and window are held to the sequencer's counts
  in the packets on either side of its block; the run fails unless it sees
  slip counts of +2 or more and -2 or less.
- reload_powers: 16 slots that have shown direct powers load new sets
  whose first lag interval ends 0 to 3 blocks after the load; the first
  record must carry the first flag and zero direct powers.

Each case ran on sign-off's mutated netlist of the partition
(mutants/mutated.v of the partition's mutants check, selected with
``+signoff_mutant=N``) from an all-zeros and an all-ones start:

==============  ======  ==============================================================================
Case            Mutant  First error with the mutant (each case passes without it)
==============  ======  ==============================================================================
scan_order      12      record of slot 4 left before slot 0's, both of block 17
start_bits      22      slot 5: load of PRN 8 at block 220, expected PRN 32 in blocks 212 to 212 (bit 10)
slip_count      17      slot 0: record of block 24 counts -1 slips since the load at block 8, where the
                        sequencer's counts give 1 to 1
reload_powers   34      slot 1: record of block 35, PRN 18, first flag 1, direct noise power 215, prompt
                        power 0; expected both powers 0
==============  ======  ==============================================================================

The four cases take 0.3 to 2.3 s each on the RTL. Mutant 15 (one slot's
scan age counted in every cycle) is caught by none of them: for it to
change an order, slot 1's scan must still wait after the next block's
pass 0 with slot 0 queued behind it, which needs the scan ahead of it to
last about a block. A scratch copy of the bench that read the tracking
unit's signals saw scans of 140 to 320 cycles under every slow-down that
the pins allow (uncommitted seed writes to every slot, loads and direct
epochs during the scan, the ADC 10% fast), and the scan ahead always
ended 30 to 65 cycles before slot 0 queued. Mutants 26 and 28 cannot be
seen at the ports (above).

Counts on the final RTL
-----------------------

Each run is ``signoff run ... --only mutants`` on release 1.2's sources
with patches 01 to 11 and the bench patch (run numbers of runs/README.rst);
the note lines give the design's own bench alone:

=========================  ====================  ========================================
Mutants (bar)              Chip bench alone      With the extra benches
=========================  ====================  ========================================
chip, all (26 of 30)       26                    26 (run 59)
chip, control (14 of 20)   18                    19 (run 59; 103 by load_beside)
partition, all (26 of 30)  23                    27 (run 69, partition rules and chip
                                                 gating benches; run 71, the chip gating
                                                 bench alone)
partition, control         18                    18 (runs 69 and 71)
(14 of 20)
=========================  ====================  ========================================

Run 71 read a copy of signoff/ddt_corr_1p2.toml without the partition
rules bench (written to build/, not committed), so that the chip gating
bench is the partition's only extra bench beside the chip bench's
loop_length run, and mutants.csv names its
scan_order, start_bits, slip_count and reload_powers runs as the catching
runs of 12, 22, 17 and 34. The chip's survivors are 11, 24, 28 and 30 (as
before) and 105 in control logic (u_meas.beat_count never reset), which
run 54's own proof had found equivalent and run 59's did not; the
partition's are 15, 26 and 28, and 90 and 94 in control logic.

At a release the partition stays at 23 of 30 until the chip bench takes
the chip gating bench's scan_order, start_bits, slip_count and
reload_powers runs in, as it took the engine_stop and load_beside runs;
with them the partition reaches 27 of 30. The chip's own bench alone
reaches 26 of 30 and 18 of 20, over both bars.
