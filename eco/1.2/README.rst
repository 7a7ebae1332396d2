Release 1.2 patches
===================

Each patch applies with ``patch -p1``, in name order, to a copy of release
1.1's sources (the release's sources with the patches of eco/1.1).
``make eco12-src`` writes that copy to build/eco12/src and checks that its
model and cases equal release 1.1's, and its bench release 1.1's with the
bench patch alone. The bench patch is the locked chip bench's own and
comes after the RTL patches.

=========================  ==================================================
Patch                      Change
=========================  ==================================================
01-lag-bank.patch          The lag sums load only on a sample, the sample
                           copies only around samples, and the drain bank's
                           shift register becomes a hold register loaded once
                           a pass with a head that steps through it.
02-working-position.patch  The NCOs' and correlators' working positions load
                           only on a step or a rotation.
03-pass-length.patch       An assertion that a pass has 64 samples, and the
                           lag bank's wording.
04-seed-load.patch         A seed set loads at the first sample of the
                           slot's pass, decided against that pass's block
                           with the registers as they then stand, from a
                           staging register that each engine's next slot
                           has in the tracking unit.
05-record-rates.patch      A record copy waits for the direct update of its
                           own pass from the carrier rates on, so beat 2
                           carries the rates after that update.
06-slot-number.patch       The record carries bit 3 of the local slot in
                           beat 4 bit 32, so every slot at ENGINES = 3 is
                           named.
07-assertions.patch        The first-sample check ignores a first sample
                           taken in reset, and the lag update checks stand
                           down while test_mode is high.
08-status-words.patch      The sequencer loads the block number, pacing,
                           slip count and time-offset sum of its status
                           together, at the sum's last stage, and the
                           measurement path takes word 1's slip count with
                           word 0, so the block number, pacing, sum and slip
                           count of a packet belong to one block.
09-seed-staging.patch      Between passes the sequencer's bc_slot names the
                           next pass, and the staging register follows it, so
                           a partition out of reset stages the right slot. At
                           ENGINES = 3 the seed sets move to a memory of
                           their own (256x32), which takes the configuration
                           writes and staging reads off the store.
10-state-reads.patch       A window whose pass ends a direct interval reads
                           the slot's first flag and PRN alone, not the
                           direct powers that its update replaces, which
                           leaves the store the cycles for both engines'
                           staging reads beside full-rate configuration
                           writes at ENGINES = 2.
11-first-read-check.patch  The sequencer's check that a pass reads from its
                           block's start leaves out a stream whose capture
                           reset was high in the cycle before, since that
                           reset clears the start at the edge that issues
                           the read.
bench-gating.patch         The chip bench's config run ends with a gating
                           part (``+test=gating`` runs it alone): engines
                           stopped by SLOT_ENABLE and started again, then a
                           slot loading beside running slots while seed
                           writes that are never committed go to two
                           partitions.
=========================  ==================================================
