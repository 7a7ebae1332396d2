Design review
=============

The plan was reviewed before design work by reviewers who had taken no
part in it and had only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets, and reported faults
that they could show. A second round of cases, found by reading the plan
and the requirements, followed. Each row below gives the failing case, the
fix now in the specification, and the test or run that covers it. Bench
runs are named by their ``+test`` value (testbench note); RTL assertions by
their unit and message. A row whose cover is not built yet says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The capture buffer's clock-to-data (6.4 to 6.5 ns, 6.7 ns derated)
       leaves about 0.5 ns for select, zeroing and 1 mm of wire to the
       centre broadcast register; slack -0.16 to -0.45 ns.
     - high
     - Every SRAM read is registered beside its macro. Broadcast takes 3
       cycles from the read edge (capture output register per partition,
       partition input register per engine, engine input register).
     - Placed slow-corner timing of both levels (runs/); the assertions
       a_broadcast_first (ddt_sequencer) and a_first_in and a_first_from
       (ddt_corr) in every bench run. Signed-off timing
       of every SRAM read path: not run yet.
   * - 2
     - Engine SRAM port A has two users in cycles 216 to 241 of a block, and
       nothing clears a finished bank, so interval k+2 adds onto k.
     - high
     - The first pass of an interval writes without adding. Port A serves
       the drain in the first 32 cycles of each 72-cycle frame and the
       tracking unit in the other 40.
     - ddt_engine assertion "port A has two requesters"; records compared
       bit for bit with the model over several intervals in workload and
       track.
   * - 3
     - Translated sums straddle translated data-bit edges: at 0.5 ms of
       differential delay every lag sum cancels at a bit transition.
     - medium
     - The lag interval ends at the block boundary after the translated
       replica's own epoch.
     - track: PRN 28 at 0.5 ms delay with a data-bit edge, records compared
       with the model.
   * - 4
     - No lag of the 32-sample window measures noise; the farthest lag still
       holds 13% of the peak power, so noise reads 7 dB high.
     - medium
     - One noise correlator per path on a code that no PRN uses (G2 taps 1
       and 10).
     - track: satellites at two signal levels, noise powers compared with
       the model.
   * - 5
     - The 32-bit noncoherent word saturates after two full-scale intervals;
       at ENGINES = 3 a partition needs 384 words.
     - medium
     - Noncoherent count at most 64, each power shifted right by 6. The
       store grows with ENGINES.
     - strong: full-scale satellites at a noncoherent count of 4 (a count of
       64 needs 64 ms of simulation); the bound at 64 follows from the
       per-interval maximum the run shows. Lint at ENGINES = 3 (make
       lint-engines).
   * - 6
     - With the slot table empty, gated partitions and engines never see the
       pad or array reset, and their state stays unknown.
     - high
     - Every gate is on while the reset behind it is active; the reset
       lengths cover synchronizer, enable, gate and the partition's reset
       register.
     - reset_soft: array reset with gated partitions, then an assignment.
       Four-state simulation with an empty slot table: not built yet.
   * - 7
     - A gated partition loses configuration writes, and closing a gate
       while a record waits repeats a beat every cycle.
     - high
     - Seeds land in the partition's ungated part; the sequencer opens a
       partition's gate for every write to it; a gate closes only when busy
       is low.
     - config: seeds written to a gated partition; reset_soft: the last
       satellite of a partition removed while its record is pending.
   * - 8
     - A soft reset in mid-record corrupts the stream or stalls it.
     - high
     - res_first on the result port; ddt_meas discards beats until a first
       beat after its reset and drops a partial record on an array reset.
     - reset_beat: measurement and array resets at each beat of a record.
   * - 9
     - Losing the direct ADC clock stops every report, and the translated
       buffer overflows in 40 us.
     - medium
     - Pace on the streams that are not lost, then on a 320-cycle timer;
       reports say which stream paced.
     - adc_clocks: each ADC clock and both stopped and restarted; the
       capture and sequencer unit bench.
   * - 10
     - Re-seeding a running slot is overwritten by the next loop update;
       reassigning a slot mid-interval labels old sums with the new PRN.
     - medium
     - Seed sets load at a start block as a restart, and the record in
       flight is dropped.
     - reseed: PRN 5 replaced by PRN 9 in mid-interval.
   * - 11
     - Gate-control registers on the trunk sit about 1.9 ns before the
       leaves, against the 0.8 ns skew target.
     - medium
     - Gate-enable registers are balanced leaves on an ungated branch,
       beside their gates.
     - Skew over every core register and the enable-path slack table: not
       built yet (clock tree).
   * - 12
     - Engine-gate enables pass two register stages.
     - medium
     - eng_en is the one unregistered partition input, from a sequencer
       register beside the port corner, with a partition port budget.
     - The partition budget of 1.5 ns in its constraints; flat timing of
       every engine-gate enable at both corners: not built yet.
   * - 13
     - A square partition cannot hold two 703 um engine SRAMs on one edge,
       so one would be turned and its Metal4 pins would run along the Metal5
       straps.
     - medium
     - No macro turned; engine SRAMs on the north and south edges, pins
       inward.
     - check_floorplan.py in CI (macro orientation, pin sides).
   * - 14
     - The plan blamed the area growth on the macros, which explain a third
       of it.
     - low
     - The outline is sized from the first synthesis.
     - Cell counts and areas at the first synthesis (runs/).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Seeds load at a block the host cannot know, and an idle slot has no
       epoch at which to load them.
     - high
     - Every record carries its interval-end block; a seed set names a
       start block and loads there, in idle slots too.
     - reseed; config: a start block in an idle slot.
   * - S2
     - The record does not determine the differential delay, because it
       lacks the translated code phase.
     - high
     - Both code phases are taken at the end of the lag interval and
       reported.
     - workload and track: records compared with the model.
   * - S3
     - A stream that is found again stays misaligned, because slip
       compensation keeps the error.
     - high
     - The found stream is realigned to equal counts without slips, and a
       block starts only when every stream not lost holds 64 samples.
     - Capture and sequencer unit bench (found-again realignment);
       adc_clocks.
   * - S4
     - A registered res_ready loses or repeats beats when the measurement
       path stalls.
     - high
     - res_ready grants a whole record; the partition waits two cycles after
       res_last.
     - ddt_meas assertion "record beat moved without a grant"; workload,
       where four partitions offer records together.
   * - S5
     - A report can pair a window offset with a slip count of a later
       block.
     - medium
     - Each record carries its end block and the slot's own slip count;
       status words give the block to which the time-offset sum belongs.
     - workload and track (end block against the model); slips in the
       engine unit bench.
   * - S6
     - The time offset is one sample wrong after every odd slip, because the
       half-word's write comes one sample late.
     - medium
     - Five core cycles are taken off a word whose block-end sample is its
       first.
     - Capture and sequencer unit bench (142 blocks with an odd start).

Floorplan change
----------------

The top region changed from a cross (a band and a stem) to a band sized to
the specification's 62%, with a plain channel between the partition
columns, and the partition's outline shrank to 64% with every pin on its
band edge (chip floorplan note, partition budgets note). The change was
reviewed in the same way, by a reviewer with the requirements, the plan
and the new notes, who worked concrete cases on the routed top of the
first layout of the new outline.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The stem carried the only ring-to-ring TopMetal1 stripes through the
       middle of the core; the 10.08 um channel carries none, so the north
       and south core pads reach the band only along the ring. A coarse
       resistive model put the top's drop at 1.92% (VDD) and 2.12% (VSS)
       against the 2% share.
     - high
     - A VDD and VSS pair of TopMetal1 stripes runs the centre channel from
       ring to ring (chip floorplan note, Power grid). The project's own
       grid run on that first layout, before the pair, gave 1.360% and
       1.246% at the top, so the model's figures did not hold.
     - Own grid run (make measure-ir) and sign-off's ir check in the top's
       whole run on the new outline (runs/outline.rst).
   * - 2
     - The 10.08 um channel carried 21 of the 29 north and south pad wires;
       eight went round the partitions through the west and east channels,
       3.8 to 4.6 mm, and the packet-in clock took another path than most
       of its data.
     - medium
     - The centre channel is 20.16 um and the west channel 29.76 um, with
       the die unchanged, and global routing may use the channel's whole
       Metal2 and Metal4. The remaining detours are listed in the
       weaknesses below.
     - Count of the pad paths through the channel on the final DEF
       (runs/outline.rst); timing of the pad ports in sign-off's slack check.
   * - 3
     - Shift-mode hold at the slow corner misses by 0.483 ns from
       pkt_in_data[0] to its pad register, whose data wire detours through
       the west channel; the shift hold repair ran on placement estimates.
     - high
     - The timing ECO on the routed top puts delay cells before pins short
       of hold in any mode and corner, timed on sign-off's extraction.
     - Sign-off's slack check, hold in both modes at all three corners, in
       the top's whole run.
   * - 4
     - Setup at the slow corner misses by up to 0.087 ns at 35 registers
       from scan_en and scan_in[5], behind 3.3 ns of hold delay cells at
       the scan_en pad.
     - medium
     - The delay came from the flow's own hold repairs, which time both
       corners in one session and mix the generated packet-out clocks'
       latencies (-3.6 ns of false hold at the packet-out registers). Hold
       is now repaired only in sessions of one mode and corner, and the
       timing ECO makes delay cells smaller where every mode and corner
       keeps hold slack.
     - Sign-off's slack check in the top's whole run.
   * - 5
     - The floorplan note gave 2.4 mm for the longest pad wire (routed up
       to 4.6 mm), called the east channel clearance alone, and gave a
       TopMetal2 pitch of 100.8 um; the partition note still named
       east-edge pins.
     - low
     - Mended in both notes.
     - Reading against the final DEF.

Release 1.2 power changes
-------------------------

Release 1.2 gates the clocks of registers that release 1.1 loaded in every
cycle, and replaces the drain bank's shift register by a hold register and
a head (runs/power-1p2.rst). The function must stay identical at every
port, cycle for cycle. The changes were reviewed before they landed, from
the requirements, the plan, the patches and the four units before and
after them, and each case below was also run in probes that compare
release 1.1 and release 1.2 in lock step on one random stimulus (40
million engine cycles from random starts, 12 million in four states, and
12 million at the partition with the tracking unit, without a mismatch).
The probes became the lock-step unit bench (tests/unit/lockstep), which
runs with release 1.2's unit benches. Patches 04 to 08 change function on
purpose, so the bench takes release 1.1 with the power patches 01 to 03
alone (``make eco12p-src``) as its second side. In the rows, L is the cycle in
which a pass's last sample is in the engine's second stage and R = L + 2
the rotation, which loads the drain hold.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 25 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lag sums gated on a cycle whose result is used. The copies take the
       last sample at the end of L and the sums at the end of L + 1, so
       the load in R reads finished sums. Gating the sums on the sample's
       own valid, a cycle early, would lose each pass's last sample.
     - none
     - None needed.
     - Lock-step bench; its planted fault lag-sums-load-with-sample fails
       on the lag-sum store's write data.
   * - 2
     - A pass's or interval's first sample meets a closed gate, so a sum
       is not cleared. The first and fresh flags are registered from the
       same sample valid that opens the gates.
     - none
     - None needed.
     - Lock-step bench (drains that start an interval, interval ends);
       engine unit bench.
   * - 3
     - Rotation in the cycle after the pass end. The NCOs' and correlators'
       working positions take position 1 only through their adders, and
       their gates open on the rotation too. Without a step or a rotation,
       release 1.1's adders gave back the value held.
     - none
     - None needed.
     - Lock-step bench; planted faults nco-holds-at-rotation and
       epl-holds-at-rotation fail on ctx_e_i.
   * - 4
     - Slip, window move or held first sample changes the translated step.
       The gate's enable is the same translated step that release 1.1's
       adder took.
     - none
     - None needed.
     - Lock-step bench (slips and lag updates with random moves).
   * - 5
     - Idle slot. The copies hold zero and the sums hold; the rotation
       loads the hold register with the last active pass's sums, and the
       head steps them onto the store's write data with the write off, as
       release 1.1's bank shifted them out.
     - none
     - None needed. Loading the hold register only with a drain would
       also stop it on idle rotations; the workload has every slot busy,
       so its figure would not move.
     - Lock-step bench (idle passes, write data compared in every cycle).
   * - 6
     - Slot turns active or idle by a PRN write, and restart and context
       writes in the done position, also in R. The gated working positions
       change only through their adders, and the write paths are release
       1.1's.
     - none
     - None needed.
     - Lock-step bench (PRN writes, context writes and restarts in R);
       bench run reseed.
   * - 7
     - Back-to-back passes, with drain loads 72 to 80 cycles apart. The
       head shows lag j in R + 1 + j and zero from R + 33, as release 1.1's
       bank did.
     - none
     - None needed.
     - Lock-step bench (passes 72 cycles apart); assertion a_drain_empty
       (ddt_lag_bank), "drain hold loaded before it has drained".
   * - 8
     - Load before the head has drained, possible only after a pass of 18
       samples or fewer, outside the broadcast protocol. Both releases give
       wrong sums then, and both fire their drain assertion.
     - none (illegal input)
     - None needed; see row 13.
     - Assertion a_drain_empty.
   * - 9
     - Asynchronous reset in mid-pass, after the last sample or in
       mid-drain, and a two-state random start. Every new register is
       reset to the value that matches release 1.1's empty bank.
     - none
     - None needed.
     - Lock-step bench from random starts, with resets aimed at passes
       and drains; bench runs reset_pin, reset_soft and reset_beat.
   * - 10
     - Unknown value from an uninitialised register in four-state
       simulation.
     - none
     - None needed.
     - Four-state simulation on release 1.2's sources (make xprop-1p2).
       The probe's four-state run was not committed.
   * - 11
     - Engine gate closed between blocks while the head still steps after
       an idle rotation. Both releases freeze alike, and the next load is
       at least 66 cycles away when the gate opens again.
     - none
     - None needed.
     - Lock-step bench (gate closings in the gaps between blocks).
   * - 12
     - Scan shift and capture with test_mode high, when every inferred gate
       is open. The drain hold then reloads from the lag sums in every
       cycle, which reaches only the store's write data, and the memories
       are off in test mode.
     - none
     - None needed.
     - Scan shift simulation through every chain (make scan-sim-1p2);
       bench run scan_config on the RTL. Gate-level capture with
       test_mode high: not covered.
   * - 13
     - No engine assertion checks that a pass has 64 samples; a_pass_gap
       checks only that samples are contiguous, and the engine unit
       bench's short-pass case failed without an assertion on both
       releases.
     - low
     - A sample count from the pass's first sample, asserted at its last
       (a_pass_length, ddt_engine, release 1.2's patch 03).
     - Engine unit bench, case short, in release 1.2's unit benches.
   * - 14
     - The copies' zero load after the last sample is needed by no port:
       a fault that keeps the last sample is seen only by the state.
     - none
     - None needed.
     - Assertion a_copy_zero (ddt_lag_bank); lock-step bench's planted
       fault copies-keep-last-sample.
   * - 15
     - Gate enables lose the insertion delay of the leaf trees behind the
       gates.
     - none found
     - None.
     - Sign-off's slack check of the partition (runs/release-1.2.rst).
   * - 16
     - Stale wording: the lag bank still named a drain bank.
     - low
     - Reworded in release 1.2's patch 03.
     - Reading.

Release 1.2 mends
-----------------

Faults found at the chip's pins and the partition's ports of release 1.2,
each against the interface note and the specification, are mended by
patches 04 to 08 in eco/1.2 and laid out in one new layout of both levels.
Each failing case became a unit bench case that fails on the RTL before
its patch and passes after it (tests/unit/partition_rules at one to three
engines, tests/unit/chip_rules at the pins); both run in release 1.2's
unit benches.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 25 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A seed set committed after the slot's pass of block START_BLOCK - 1
       loads a block late, a set replaced after that pass still loads, an
       engine whose clock returns in the block before, or a first block
       with no pass before it, loads late, and the oldest past
       START_BLOCK never loads. The load was decided one cycle after the
       pass before ended. A late set starts both replicas 64 samples off,
       beyond the lag window.
     - serious
     - The decision is taken at the pass's first sample against that
       pass's block, with the registers as they then stand; each engine's
       next seed set waits in a staging register in the tracking unit
       (04-seed-load.patch).
     - Partition rules cases commit_distance, replaced_set, first_block
       and engine_enable; chip rules case seed (packet 100 cycles into
       the block, and a SLOT_ENABLE bit into a stopped engine).
   * - 2
     - A record's beat 2 carries the carrier rates from before its own
       pass's loop update (1 to 3% of records, slots late in the tracking
       unit's order). The record copy waited for the engine's direct
       update only from its sixth step.
     - serious
     - The copy waits from the rates on (05-record-rates.patch).
     - Partition rules case record_rates, every record against the model
       at two and three engines (29 of 200 records stale before).
   * - 3
     - A status word pair names a block with the time-offset sum, or the
       slip count, of the block before. The sequencer showed the block a
       cycle after its start, the slip count a cycle later and the sum
       five cycles later, and the measurement path took word 1 a cycle
       after word 0.
     - moderate
     - The sequencer loads the block, pacing, slip count and sum together
       at the sum's last stage, and word 1's slip count is held with word
       0 (08-status-words.patch).
     - Chip rules cases fast, slow and slips (20 of 160 packets wrong
       before), with probes that fail on the block before.
   * - 4
     - At ENGINES = 3 the record names slots 8 to 11 as 0 to 3.
     - moderate
     - Bit 3 of the local slot goes in beat 4 bit 32, and the interface
       note gives the slot field and the register address for one to
       three engines (06-slot-number.patch).
     - Partition rules case slot_number at one to three engines.
   * - 5
     - Three assertions stop a simulation on allowed input: the
       first-sample check when rst_n rises in the cycle of bc_first, and
       the lag update checks in the scan configuration, whose store is off.
     - low
     - The first-sample check skips a sample taken in reset, and the lag
       update checks stand down while test_mode is high
       (07-assertions.patch).
     - Partition rules cases reset_release (both modes) and test_mode, at
       one to three engines.
   * - 6
     - At ENGINES = 3, configuration writes back to back for some 60
       cycles hold the store from the seed loads, and the tracking unit's
       window deadline assertion fires. The chip cannot deliver that: its
       packet path gives runs of at most 8 writes, each run of m after at
       least 6m + 4 cycles without one.
     - low
     - The interface note states that rate for cfg_valid; the partition
       meets it at one to three engines.
     - Partition rules cases write_rate (the chip's densest pattern
       measured) and commit_running at that pattern; a back-to-back probe
       shows the partition's own limit, outside the verdict.
   * - 7
     - The hand-off's clock tables came from release 1.0's layouts, and
       CI judged release 1.0's layouts and netlists.
     - moderate
     - ``make signoff`` writes the tables from the delivered layouts and
       their sign-off extraction, and CI lays out, checks and proves
       release 1.2's partition and top.
     - ``make signoff``, ``make ci``.
   * - 8
     - At ENGINES = 3, twelve slots committed ahead and loading in one
       block at the least pass spacing load four of them a block late:
       the windows of the pass before take about 60 of the store's 72
       cycles, and the staging reads come last.
     - serious
     - At ENGINES = 3 the seed sets stand in a 256x32 of their own, which
       only configuration writes and staging reads use
       (09-seed-staging.patch).
     - Partition rules cases dense_load and write_dense at one to three
       engines.
   * - 9
     - After a partition reset that ends between two passes, a set for a
       first pass that is not slot 0's loads a block late: the staging
       register took slot 0 until a sample was seen.
     - serious
     - Between passes bc_slot names the next pass's slot, and the staging
       register follows it (09-seed-staging.patch, the sequencer and the
       tracking unit).
     - Partition rules case reset_load at one to three engines; chip
       rules case partition_reset_load, which also holds the sequencer to
       the rule before every pass.
   * - 10
     - At ENGINES = 3, with every slot's direct and lag epochs in one pass
       and configuration writes at the stated rate, the lag and window
       deadlines are missed: configuration writes held lane A, staging
       reads of written sets held the scans, and a record copy waited in
       lane B for a direct update while another engine's copy could go.
     - serious
     - The seed bank takes configuration writes and staging reads off the
       store at ENGINES = 3; in every configuration the window reads slot
       state before it writes a loaded slot's loop state, a copy goes to
       an engine whose update is done and writes the fields that the
       update leaves alone first, a load clears three loop-state words by
       flags, and a loaded slot's direct update takes its rates from the
       engine's context (09-seed-staging.patch).
     - Partition rules cases write_load, write_dense and commit_lead at
       one to three engines.
   * - 11
     - The partition's routed utilization rose to 66.1% with the staging
       registers of patch 04, against the specification's 64%.
     - moderate
     - Tie cells left without a load by the scan swap are removed, the
       clock gates of one enable are joined, and the reset and test_mode
       get trees by location (release 1.2's partition hooks).
     - The floorplan check in CI: 63.7% routed (1,124,175 um2 of cells,
       on release 1.2's core of 2,193,392 um2).
   * - 12
     - At ENGINES = 2, a set committed blocks ahead loads a block late when
       the windows of the pass before carry a direct and a lag epoch in
       both engines and configuration writes come at the stated rate: the
       writes and both windows left the store one cycle short of the 22
       staging reads.
     - serious
     - A window whose pass ends a direct interval reads the first flag and
       PRN alone, since its update replaces the direct powers
       (10-state-reads.patch).
     - Partition rules cases heavy_load, heavy_sweep, heavy_reload and
       heavy_reload_sweep at one to three engines (88 inputs a sweep: each
       engine slot, the write runs' offset from -2 to +8 cycles).
   * - 13
     - The sequencer's first-read assertion fires when a capture reset
       clears the block starts at the edge that issues a pass's first read
       (about one soft reset in 80), in both modes.
     - low
     - The check leaves out a stream whose capture reset was high in the
       cycle before (11-first-read-check.patch).
     - Chip rules cases capture_reset_moments and capture_reset_scan,
       with a probe that moves the first read and must fire the check.

Weaknesses found later
----------------------

- The translated noise field of the record had no shift and saturated
  at 65535 for strong satellites (release 1.0). Release 1.1 keeps bits
  23:8 of the translated noise sums and writes their power in a floating
  field, exact below 2^14 and within 1/256 above, which cannot saturate
  over the whole input range (specification, Translated noise power). The
  noise correlator still picks up the satellite's own Gold
  cross-correlation, at most 65/1023 of the prompt amplitude (23.9 dB
  below the prompt power); that stays a limit of the field. The bench's
  noise check fails on release 1.0's fields (release 1.1's sign-off plants
  them as a fault).
- The frequency loop's cross product changed sign at a data-bit edge
  between lag intervals, so the loop stepped the wrong way once a bit edge
  (release 1.0). Release 1.1 takes the cross product with the sign of the
  dot product of the two peaks, so a bit edge leaves the step as it was;
  the gain and pull-in range are derived in the specification (Frequency
  loop). The bench's frequency run fails on release 1.0's discriminator
  (planted as a fault in release 1.1's sign-off).
- The sequencer keeps arrival times for the last 16 words of each stream;
  a block held back further is left out of the time-offset sum. Within the
  ADC limits that the specification now states (each clock at most 10%
  fast against the core, the two within 1/64 of each other) a block is
  held back by at most 6 words (derivation in the specification, the
  sequencer's section), and the adc_clocks run of release 1.1's bench
  drives the four corners of those limits with every slot busy and
  packets back to back and holds every block to that bound (3 words direct
  and 2 translated seen). An ADC clock that stops and restarts still
  leaves blocks out after the restart (up to 31 words held back in a
  scratch sweep); the specification lists it as a limit.
- The direct noise power field still saturates at 65535 when DSHIFT is
  set low for the signal: five records of the workload case (DSHIFT = 1)
  read 65535 in release 1.1's bench. No check of the bench judges that
  field, and release 1.1 leaves it as it was.
- No committed case reaches the upper ranges of the translated noise
  power's floating field (e > 0); a scratch case with inputs that follow
  the noise code reached e = 1 to 3 with the RTL and the model agreeing,
  but the bench does not hold it. Release 1.2 adds a unit bench of the
  tracking unit (tests/unit/noise_field) whose cases reach e = 1, 2 and 3
  and both sides of each boundary, every record compared with the model;
  it catches three planted exponent faults. The chip bench stays as
  locked.
- Release 1.0's shift mode held scan_en at 1, so the scan enable's own
  hold into the ADC-domain registers in the capture cycle was timed in no
  mode; on the release layout it missed by up to 0.131 ns at the slow
  corner (111 endpoints). Release 1.1's shift mode leaves scan_en free,
  and a timing ECO of the top puts 15 delay cells on its repeater tree.
- The top's own metal fill (flow/ddt_chip/fill.py) leaves fill shapes
  closer than the kit's filler space (MxFil.b, 0.42 um): the top's drc
  with the extra rules, the partitions as black boxes, marked 1,081 such
  places on release 1.1's GDS, every other rule passing. The layout
  reader's per-polygon fill starts the grid of each part of an uneven free
  polygon at its own origin and keeps the pattern's space only within a
  part. Mended for release 1.1: a step after the fill
  (flow/ddt_chip/fill_space.py) removes one shape of each pair under the
  space (901 shapes), and the same drc then passed. Release 1.0's GDS keeps
  the fill as it was; the release drc leaves these rules out above 10,000
  cells.
- The partition ECO's planner made its proofs in chunks and batches of
  the thread count, and the plan followed it (1,856 new cells at 4
  threads, 1,862 at 8), so a clean build at another thread count failed
  the [frozen] table. Mended: chunks and batches are fixed, and 4 and 8
  threads give the same plan.
- In the scan configuration the packet-out pad registers' assertion
  (packet-out frame longer than a packet) counted core edges as byte
  times, so it stopped a simulation after 15 bytes of a packet, and the
  scan_config run turned every assertion off from byte 12 of each packet.
  Mended: the bench's simulator (Verilator 5.046) turns every assertion
  off when asked to turn off one (a two-assertion probe), so the
  assertion itself now takes four core edges to a byte time while
  test_mode is high, an assertion-only change to the frozen RTL; the
  scan_config run keeps every assertion on throughout, and the
  equivalence check of both levels still passes.
- In the scan configuration a soft reset of the translated capture still
  acts on the sequencer: in a scratch simulation its overflow count fell
  behind the direct one. The unit resets themselves follow rst_n alone, as
  planned.
- Five of the 29 north and south pad paths (pkt_in_clk, pkt_in_data[1]
  and [3], adc_t_data[6] and [7]) are routed round the partitions through
  the west and east channels, 3.9 to 4.5 mm, rather than down the centre
  channel; the packet-in clock therefore takes another path than most of
  its data. Their timing is met in sign-off's slack check.
- The chip's fill and fill-space steps depended on the order in which the
  fill's tiling threads finished, and the GDS writers wrote the date, so
  no chip GDS repeated and release 1.1's recorded chip GDS cannot be made
  again (430 of 4,120,760 fill elements placed otherwise, 899 shapes
  removed against 901). Mended for release 1.2: the writers write no
  dates, the fill sorts its tile pieces, and fill space breaks ties by
  the lower corner; the fill repeats at 1, 3 and 4 threads.
- With the partition as a black box, the chip's drc drops 79 Metal2 and
  Metal4 markers inside the four partitions without a note (release 1.1's
  GDS); they do not appear when the partitions are drawn in, so we take
  them for markers of the boxed view, not of the layout. The partition's
  own drc passes.
- At ENGINES = 1 and 2 the staging reads share the store with the windows
  of the pass before. With both engines' windows carrying a direct and a
  lag epoch and configuration writes at the full rate (16 in 72 cycles),
  the staging register of the next pass was complete 3 cycles before its
  load decision at the least, on the heavy_sweep inputs, and 1 cycle when
  the pass two before loaded sets whose first pass ends both intervals
  (heavy_reload_sweep), measured at ENGINES = 2 with a probe of the
  tracking unit's signals. That margin rests on these inputs, not on a
  proof; copies of the tracking unit that lose 2 staging cycles fail
  heavy_reload_sweep, and copies that lose 4 fail heavy_sweep. The interface note gives leads of 60 cycles (50 at three
  engines), derived from the store's schedule and the write rule; the
  bench's COMMIT-alone sweep loaded on time from 20 (one engine) and 16
  cycles (two and three).
- The interface note's configuration write rate rests on simulation, not
  on an analysis of the store's schedule under every pattern: the cases
  write_load, write_dense and commit_lead drive it against the heaviest
  tracking load at one to three engines, and the back-to-back probe
  (writes in every cycle, beyond the rule) passed at one to three engines
  in the run of patch 09.
- Status word 0's lost bits are the sequencer's at the packet's build,
  while its block, pacing and sum are loaded together six cycles after
  the block starts; in those cycles a packet can name the block before a
  found stream's realignment with the stream no longer lost. The
  interface note gives both.
