Mutants of the top for release 1.1
===================================

The top's mutants check on the release 1.0 RTL (242062e, default draw)
left four survivors of 30, the same four as in the third pass, and three of
20 in control logic::

    signoff run signoff/ddt_chip.toml --only lock,design,bench,mutants --out build/so-mut
    PASS  mutants      2 of 2 items passed, 4079 s
    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (4 others proved equivalent)
    survivor 10 (all): rtl/ddt_capture.sv:71: u_cap_d.occupancy[0] stuck at 1 in 'occupancy >= 10'd512'
    survivor 15 (all): rtl/ddt_reset_ctrl.sv:111: ... stuck at 0 as the condition of
             'test_mode ? core_rst_n : cap_core_q[1]', in the logic of u_reset_ctrl.cap_t_rst_n
    survivor 24 (all): rtl/ddt_sync.sv:13: u_cap_d.u_drop_sync.stage1 is never reset
    survivor 29 (all): rtl/ddt_engine.sv:757: u_corr3.g_engine[0].u_engine.drain_read stuck at 0 in
             'in_valid | s1_valid | pass_end | rotate | s2_valid | pass_done | drain_read'

The numbers match the third pass. Survivors 94, 101 and 111 are the three
control survivors, which the release already counted (17 of 20).

Mutant 15
---------

The scan_config run that reads whole packets did not catch mutant 15 in
sign-off's mutant runs. With test_mode high the mutant resets the core side
of the translated capture for the length of a translated capture reset.
The capture's writer then works from a freed count that has jumped to 0,
the translated stream runs short of words, and from the second block after
the reset the blocks stall until the timer starts one, about 700 cycles
late. The run's second round does write a translated capture reset
(SOFT_RESET = 0xE) and compares its packets with the first round's, but
only four of them. With the RTL and the run's own start state
(seed 5) the delay reached the third and fourth packets and the run failed.
Sign-off runs its mutants on a netlist whose random start state holds other
records, and there all four packets came within 750 cycles of the write,
before the delay.

A sweep of the write cycle on the release RTL showed the stall for a reset
between about 3200 and 4700 cycles after the release (once the buffer has
wrapped), outside a band of some 60 cycles before each block start. The
bench now adds two rounds to scan_config (8a913c9). The first takes every
packet start until two packets have started at cycle 5390 or later. The
second writes SOFT_RESET = 0x2 at cycle 4190, and each of its packets must
start at the same cycle as in the first. Before committing, the new run was
tried with start seeds 5, 7, 11, 3 and 9, on the RTL with and without the
mutant and on sign-off's mutated netlist with mutant 15 and with none. The
mutant failed all ten runs (for seed 5 on the netlist: packet 4 at cycle
7415 instead of 6743), and the unmutated design passed all ten.

Mutants 10, 24 and 29
---------------------

No test can reach these three; tb/README.rst (Surviving mutants) gives the
argument for each. Mutants 10 and 29 are proved equal to the RTL of their
module by ``make -f tools/tools.mk eqcheck-mutants``, which synthesizes the
module with the mutant, compares it with the module's RTL, and also runs
the same job on a real change in the same line, which must differ:

================================  ==========================  ===========  ============
Mutant                            Module, assumption          Proof        Bad input
================================  ==========================  ===========  ============
10 (occupancy bit 0 at 1)         ddt_capture, any start      equal, 2 s   differs, 4 s
29 (busy without drain_read)      ddt_engine, from a reset    equal, 40 s  differs, 47 s
================================  ==========================  ===========  ============

Mutant 24 is equal only within the interface note's rule for rst_n (4
clk_core cycles, clk_core running) and with the ADC clocks far slower than
1,000 edges to a core cycle. The equivalence checker takes rst_n as free
and the clocks as unrelated, so it cannot use either, and no proof was run.
It stays a listed survivor.

Result
------

The same check on 8a913c9 (build/so-mut2)::

    PASS  bench        18 of 18 items passed, 335 s
    PASS  mutants      2 of 2 items passed, 2170 s
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (4 others proved equivalent)

=======================  ================  ================
Mutants of the top       Release 1.0 RTL   With 8a913c9
=======================  ================  ================
all (bar 26 of 30)       26                27
control (bar 14 of 20)   17                17
scan_config cycles       19,175            31,948
=======================  ================  ================

Open
----

- Mutant 24 has an argument, not a proof.
- The control survivors 94 (u_track.buf_tca case condition), 101
  (u_track.a_pop stuck at 1) and 111 (an engine's move_now select) were not
  looked at here.
- The scan_config run now takes 1.43 s of processor time against 1.11 s
  before. Both bench checks ran on a shared machine with a load of 11 to
  16 on 15 cores, where sign-off noted 61 s and 67 s for all 12 runs,
  against 25.9 s in the release run. The bench's time on a quiet machine
  was not measured.
- The write cycle of the new rounds was found by a sweep on the release
  RTL. An ECO that moves the sequencer's block timing can move the window
  in which mutant 15 shows; the mutants check would then list it again.
