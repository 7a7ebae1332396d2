Release 1.2 seed staging and window schedule (patch 09)
=======================================================

Three faults remained after patches 04 to 08. At ENGINES = 3, twelve seed
sets committed well ahead and loading in one block at the least pass
spacing left four slots a block late. After a partition reset that ended
between two passes, a set for a first pass that was not slot 0's loaded a
block late at every ENGINES. At ENGINES = 3, configuration writes at the
interface note's rate beside the heaviest tracking load missed the lag
and window deadlines. New cases of the partition rules bench
(tests/unit/partition_rules: dense_load, reset_load, write_load,
write_dense, commit_lead) were written from the interface note and run on
the sources before the patch.

Causes
------

- The store's single port. In a block where twelve slots load with both
  epochs in the loading pass, the windows of the pass before take about
  60 of the store's 72 cycles, and the 33 staging reads came after them,
  so engines 1 and 2 kept their sets for the next block.
- The staging target. After a partition reset the tracking unit took slot
  0 as the next pass until it saw a sample, so slot 1's set was staged only
  from slot 1's own first sample on.
- Lane A stood still in every cycle with a configuration write, and the
  staging reads of written but uncommitted sets held the scans in every
  pass. In the window, lane B wrote loop state before it read the slot
  state that the direct updates wait for, and a record copy waited for its
  engine's direct update while another engine's copy could have gone.

Fixes
-----

Patch eco/1.2/09-seed-staging.patch, on top of patches 01 to 08:

- Between passes the sequencer's bc_slot names the next pass's slot, and
  the staging register follows it.
- At ENGINES = 3 the seed sets stand in a RM_IHPSG13_1P_256x32 of their
  own, which takes the configuration writes and the staging reads; the
  store keeps the windows, scans and record loader, and lane A no longer
  waits for configuration writes.
- In every configuration the window reads slot state before it writes a
  loaded slot's loop state; a loaded slot's prompt, noise and previous-peak
  words read as 0 by a flag until written, instead of three store writes;
  a loaded slot's direct update takes its rates from the engine's context
  instead of reading them back; a record copy goes first to an engine
  whose direct update is done and writes the fields that the update
  leaves alone before it waits.

A guard that kept a scan's post phase from starting late in a pass was
tried and taken back: it delayed the scans so much that the lag deadline
failed at ENGINES = 3 in dense_load, record_rates and test_mode.

Results
-------

The bench's new cases, each at ENGINES = 1, 2 and 3 (commit_lead at the
interface note's lead of 60 cycles, 50 at three engines; the first
column's runs used 60 throughout):

==============  ===================  ===================
Case            before patch 09      patch 09
==============  ===================  ===================
dense_load      fails at 3           passes at 1 to 3
reset_load      fails at 1 to 3      passes at 1 to 3
write_load      fails at 3           passes at 1 to 3
write_dense     fails at 2 and 3     passes at 1 to 3
commit_lead     fails at 2 and 3     passes at 1 to 3
==============  ===================  ===================

Before the patch, dense_load at three engines loaded slots 6, 7, 10 and
11 at B + 1 (108 records due, 72 received); reset_load loaded slots 1, 5
and 9 at n + 1; write_load at three engines fired a_window_deadline at
the first common interval end; write_dense at two engines loaded slot 7 a
block late (72 records due, 63 received). With the patch all 84 runs of
the bench pass, with the 17 earlier cases (``make unit-1p2``, which also
runs the chip rules bench with its new partition_reset_load case, passed
on 092167e's sources with the bench changes of 3ff4261).

Store cycles between two first samples, counted in a scratch copy of the
RTL with a monitor, over write_dense, dense_load, commit_lead and
write_load (the span with the fewest idle cycles at each ENGINES):

=======  =========  ======  ======  ========  ====
ENGINES  cfg write  lane A  lane B  staging   idle
=======  =========  ======  ======  ========  ====
1        8          19      12      11        11
2        15         10      24      21        1
3        0          15      36      0 (bank)  20
=======  =========  ======  ======  ========  ====

At two engines the span before a pass holds no more than one spare cycle
in the bench's heaviest case, and the full write rate (16 writes in 72
cycles) would leave none. The interface note states that exception; the
design review lists it.

A sweep of commit_lead's lead (a COMMIT alone, the slot's registers
written long before, under write_dense's load) loaded late at 12 cycles
and on time from 20 at one engine, and from 16 at two and three. The
note's leads (60 and 50) come from the worst case, with every engine's set
to read and the write rule's 14 and 13 writes in the span.

Not run: the chip's own bench on a dense load at three engines (the chip
is built at two); the E = 3 seed bank is in no layout.

Layout and sign-off
-------------------

Both levels were laid out anew: the partition from d4ef5f7 (run 42,
64.0% routed) and the top from 3633cea (run 53). The top of run 43, with
release 1.0's seven delay cells ahead of its own tree, left a core-domain
skew of 0.965 ns at the slow corner (own clock measurement)::

    u_corr0      11309    4.521    4.752    0.231
    top           2740    3.788    4.027    0.239
    MISS: core-domain skew 0.965 ns over 0.8 ns

The partition's joined clock gates (runs/utilization-1p2.rst) clock its
registers about 0.7 ns later at the chip's pins. Ten delay cells in
release 1.2's own top settings (flow/ddt_chip/config_1p2.mk) move the
top's registers to 4.092 to 4.331 ns, a skew of 0.659 ns; twelve left a
setup miss of 2 ps from scan_in[5] that the timing ECO cannot mend.

The partition's whole run 47 failed faults alone: release 1.0's noise-field
fault no longer applied under patch 09, which moves the line it plants
into, so its build failed, which sign-off counts as no catch. The fault
patch now plants the same field in patch 09's copy step too.

The partition's whole run 52 then gave SIGNOFF PASS (32 checks; setup
+0.368 ns, hold +0.043 ns, 37.69 mW). The top's whole run 54 on run 53's
layout passed 30 checks (setup +0.091 ns, hold +0.065 ns, 182.85 mW) and
failed levels alone, which read run 47's report; levels alone then passed
against run 52 (run 55). The own clock measurement on runs 42 and 53
gives an insertion of 4.751 ns and skews of 0.231 ns in a partition and
0.659 ns across the core domain; flat timing +0.091 ns setup (slow) and
+0.049 ns hold (fast).
