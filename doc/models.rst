Protocol models
===============

Two small Murphi models check the rules that the counter banks and the lane
aligner must keep before their RTL is written. ``rha_bank.m`` follows one
counter bank cycle by cycle, with its SRAM words, word-valid map, write
register and threshold register. ``rha_align.m`` follows the lane words
through the alignment protocol of the Mannheim-RHA interface (Alignment and
lock, Resets). Both are checked with Rumur, and each counterexample below is
listed as a bench test.

Running
-------

``make model`` runs ``model/murphi/run.sh``, outside CI. The script needs the
Debian package ``rumur``, generates each verifier with two threads, compiles
it with ``cc -O2 -mcx16`` and writes the C files, binaries and logs under
``build/model/``. It fails when a verifier reports any error (an assertion,
an invariant, a liveness property, a cover point that is never reached, or a
state with no way out), when a run takes more than 300 s, or when a run that
must fail passes.

Each model also runs in variants that must fail. Some change a constant and
some change one line of a copy, as noted in the table. They show that the
checks can fail, and their traces are the counterexamples of the last
section.

=========================  ===========  ====================================================
Run                        States       Outcome
=========================  ===========  ====================================================
bank_counts                791,408      passes
bank_geometry              1,291,168    passes
bank_no_forwarding         (stops)      fails (stored counts differ from golden)
bank_second_word_stale     (stops)      fails (fail capture count differs from golden)
bank_refresh_retires       (stops)      fails (stored counts differ from golden)
bank_threshold_at_issue    (stops)      fails (threshold used out of order)
align                      1,473,168    passes
align_spacing_8            1,290,368    passes
align_spacing_7            (stops)      fails (marker group accepted from different slots)
align_spacing_7_livelock   667,660      fails (lock is never regained)
align_short_hold           (stops)      fails (marker group timed out without a fault)
align_short_empty          (stops)      fails (empty timeout without a fault)
align_mark_ignored         (stops)      fails (record passed with words of different slots)
=========================  ===========  ====================================================

The passing runs took 38 s to 156 s each on two threads of a loaded machine,
and the whole script took about six minutes.

Bank pipeline model
-------------------

The model holds one bank: the SRAM words, the word-valid map, the macro's read
data register, the write register, the threshold register and four pipeline
stages. A golden counter array and a golden threshold are updated when an
operation is issued. Every cycle the dispatcher may issue an activation, a
fail capture, a refresh-window marker or a threshold write to the bank, or
nothing. An operation enters only when the bank is free, so it holds the bank
for two cycles, as the specification states. That stall and the forwarding
from the write register are the only stall and bypass in the model.

=====  ==========================  ===================================  ===============
Cycle  Activation                  Fail capture                         Threshold write
=====  ==========================  ===================================  ===============
1      read the word of p          read the word of max(p-2, 0)
2      select forwarded or read    select forwarded or read data,
       data, add one, load the     read the word of min(p+2, 1023)
       write register
3                                  select forwarded or read data
4                                  compare with the threshold           load THRESH
=====  ==========================  ===================================  ===============

The model checks each neighbor count in the cycle in which its word is
selected.

A refresh-window marker clears the word-valid map and cancels the write
register at the end of its first cycle. The write register goes to the SRAM in
every cycle in which the SRAM is not read, except the first cycle of a refresh.

The model runs at two sizes:

- ``bank_counts`` has 2 words of 2 counters, counters that saturate at 3 and
  thresholds of 0 to 3. Every fail capture reads both words here.
- ``bank_geometry`` has 2 words of 4 counters, the word layout of the design,
  with one-bit counters. Fail captures then read one word twice or two
  different words, and p-1 or p+1 crosses a word edge. One-bit counters hide
  a lost increment of one row, which the first size covers.

It checks that:

- every fail capture sees exactly the golden counts at its issue, including
  every earlier activation and every refresh, and flags against the threshold
  in force at its issue,
- the SRAM, the valid map and the write register, with the activations in
  flight added, always equal the golden counters, and exactly so once the
  pipeline drains,
- no neighbor outside the bank is counted or flagged,
- the SRAM is never read twice in one cycle and the write register is never
  overwritten before it reaches the SRAM,
- from every state the bank can accept an operation and the write register
  can drain.

Counter overflow is caught by the value ranges. SRAM words are undefined
after a clear, so any use of stale data is an error.

The model leaves out the other banks and the refresh bank mask, the
scrambler and the ``SELECT`` and ``MASK`` registers, the correlation record
and the queue, 16-bit counters and ``core_rst_n`` after the start.

We had to decide:

- A refresh acts in its first bank cycle. That cycle leaves the SRAM free, so
  the write register would retire in it and set the valid bit of a word that
  has just been cleared. The retire is suppressed in that cycle.
  ``bank_refresh_retires`` shows the old count coming back without it.
- The cancel and the clear take effect at the end of the refresh's first
  cycle. A fail capture issued just before the refresh takes its second
  word in that same cycle and must still see the old write register.
- A threshold write holds the bank for two cycles like any operation and
  updates the register when it reaches the compare stage. Any later stage than
  its first cycle gives the same result, but writing it at issue breaks the
  fail capture just ahead of it (``bank_threshold_at_issue``).
- The valid bit is read in the data cycle. No write can reach the SRAM between
  a read and its data cycle, so this equals reading it with the address.

The model found no fault in the bank pipeline that the specification
describes.

Lane alignment model
--------------------

A transmitter sends one slot per word period (two core cycles). A marker slot
comes every ``SPACING`` slots, one slot in each period is idle, and the others
are data. Every word carries the number of its slot, so the model can tell
whether a record is made of one slot. Each lane has a skew of 0 to ``SKEW``
slots behind the transmitter. Its word reaches the aligner in the first or the
second core cycle of the period, and this phase can move by one cycle at any
time, which stands for the synchronizer spread. A lane buffer of ``DEPTH``
words stands for the elastic buffer and the skid slice together. A full
buffer drops the word and marks the next one.

The aligner is modeled as the interface describes it. It has a search with a
hold timer per lane, provisional lock and confirmed lock, a lockstep read of
all lanes, an empty-lane timer per lane, and the rules that drop lock.

Every run starts with the core in reset and the lanes dropping their words at
any skew and phase, and the core leaves reset in any slot. After that, one
fault can occur at any time:

- an overflow, in which a lane drops a word and marks the next,
- a marker received as an idle word on one lane,
- an idle word received as a marker on one lane,
- a stopped lane clock, which loses words without a mark and can come back
  one word earlier,
- a lane reset, which clears the lane, lasts at least one word period, and
  ends only while the lane clock runs. Skew and phase may change during it.

=====================  ===========  ============================
Constant               Model        Design
=====================  ===========  ============================
lanes                  3            4
``SKEW``               2 words      8 words
``HOLD_CYCLES``        6            24
``EMPTY_CYCLES``       3            3
``SPACING``            10 words     64 to 2,048 words
``DEPTH``              4 words      ``EB_DEPTH`` plus skid slice
slots told apart       20           every slot
=====================  ===========  ============================

Three lanes show every case below, since each needs one lane that differs
from the others. Four lanes did not finish within 300 s (more than 40 million
states).

The model checks that:

- in confirmed lock every record that passes is made of the words of one
  slot, unless a stopped clock lost words since the last aligned marker group,
  which the interface allows,
- every slot that confirms the lock, and every later marker group, is made of
  one slot,
- nothing passes in search or provisional lock,
- without a fault, no marker group times out while every lane can still bring
  its copy to the head, and no lane hits the empty-lane timeout,
- from every state, confirmed lock can be reached again. Rumur checks this
  as reachability, not as a promise for every path,
- a held word is always a marker, and every head word has a defined action in
  every aligner state. The model treats any other word as an error.

Cover points show that the cases below occur. A cover point that is never
reached fails the run.

============================================  ======================================================
Case                                          Cover point
============================================  ======================================================
search starts between the copies of one       lone marker timed out after other lanes passed it
marker across skewed lanes
corrupted marker on one lane                  corrupted marker while another lane holds its copy,
                                              corrupted marker in confirmed lock
markers at the minimum spacing, one lane      record passed with a lane ahead by the full skew
ahead by the full skew
overflow on one lane                          word after an overflow dropped lock
lane reset in mid-record                      lane reset in mid-record, lane reset dropped lock
lane that stops                               empty lane dropped lock, record passed after a short
                                              pause, lock dropped after a short pause
spurious marker                               provisional lock from markers of different slots,
                                              spurious marker broke a provisional lock
============================================  ======================================================

The model leaves out the fourth lane, two faults in one run, corrupted data
words, the rate offset of +/-300 ppm, stalls from the dispatcher, the maximum
marker spacing, the Gray pointers and the credit loop. A lane's skew changes
only while the lane is in reset or its clock is stopped.

We had to decide the points where the interface is silent:

- In search a marked word is discarded like any other. A marked marker is
  held, because the word lost before it does not affect alignment.
- The hold timer counts from the cycle after the marker reaches the head. A
  group that completes in the cycle in which a timer expires gives
  provisional lock.
- The slot that drops lock is discarded. A record that contains a marked word
  therefore never passes (``align_mark_ignored`` passes it and drops lock a
  cycle later).
- The empty-lane timer belongs to one lane. It counts the cycles in which that
  lane is empty while another lane holds a word, and it restarts when the
  lane gets a word or every lane is empty. It runs in provisional and in
  confirmed lock.
- While any lane is in reset, the aligner discards every head word and holds
  no marker.
- An idle slot in provisional lock neither confirms nor drops it.

Findings
--------

**The minimum marker spacing must also cover a lane's backlog.** The hold
window is sized from the skew, and markers come at least 64 words apart. A
lane that enters the search with words already buffered reaches its marker
later by that backlog. When the skew, the hold window and the backlog together
reach the marker spacing, provisional lock can pair markers one period apart,
and the next group confirms it. Every record then pairs words of different
slots. With the idle slots in the same places in every period, as in the
model, nothing drops that lock.

The trace of ``align_spacing_7`` (``SPACING`` 7, ``DEPTH`` 6) runs as
follows:

#. Lanes 0 and 1 lag by 2 words and lane 2 has no skew, so lane 2 is ahead
   by the full skew. The lock is provisional on marker 0.
#. Lane 2's clock stops after slot 6. Lanes 0 and 1 take marker 7 while
   lane 2 is empty.
#. The empty-lane timer drops lock after 3 cycles. Lanes 0 and 1 hold
   marker 7 at once, and their backlog grows behind it.
#. Lane 2 restarts one marker period later. Its first word is marker 14,
   which reaches its head while lanes 0 and 1 still hold marker 7.
#. Provisional lock forms from markers 7 and 14. The next group pairs
   marker 21 on lane 2 with marker 14 on lanes 0 and 1, all three carry the
   marker code, and the lock is confirmed one period off.

The backlog behind a held marker is at most what a lane buffers while another
lane is empty, before the empty-lane timer drops lock (``EMPTY_CYCLES``/2
words), plus the skew. The spacing must therefore exceed, in words::

    SKEW + HOLD_CYCLES/2 + EMPTY_CYCLES/2 + SKEW

The model gives 2 + 3 + 1.5 + 2 = 8.5. It fails at a spacing of 7 and passes
at 8, with ``DEPTH`` 4 and with ``DEPTH`` 6, so the sum is a safe bound. With
the 6-cycle window that stood for release 1.0's 32 cycles, the sum was 10 and
the model failed at 8. The design gives 8 + 12.5 + 1.5 + 8 = 30 words with its
25-cycle hold and 3-cycle empty window, and the 64-word minimum holds with
34 words to spare. A backlog that is
already in the buffers when lock is lost adds to the sum. The dispatcher's
same-bank backlog grows by less than one word per marker period, so it does
not matter today. The specification should state this rule, so that a change
to the spacing, the hold window or the empty-lane timer keeps it. A design
that empties the lane buffers when lock is lost would remove the backlog
term, but the model does not include it.

**The same spacing fault can also stop lock from returning.** With
``SPACING`` 8, ``DEPTH`` 4, a fixed phase and release 1.0's window, lane 2
entered every search with a full buffer, and the marker it held was one
period older than the one that lanes 0 and 1 reached inside the window.
Provisional lock formed from markers one period apart, lane 2 overflowed
while it held, its marked word dropped the lock, and the pattern repeated
every period with no fault. With the 3-cycle window that trace needs
``SPACING`` 7 (``align_spacing_7_livelock``). There lanes 0 and 1 lag by 2
words and lane 2 by 1, lane 2's clock stops and comes back one word earlier,
and Rumur reaches a state with lanes 0 and 1 full and holding marker 7 from
which confirmed lock cannot be reached. When the phase may move, Rumur finds
a way out and the run passes, because it checks reachability only. The rule
above prevents both traces.

**Scaled limits of the hold and empty windows.** The hold window must cover
the largest spread of one marker group at the heads, which is 2 x ``SKEW``
word periods plus one cycle of spread. The model fails at 4 cycles
(``align_short_hold``) and passes at 5. The empty-lane timer must outlast the
longest gap between two words on a running lane, which is 3 cycles in the
model. The model now uses the design's count of 3 cycles and passes, and it
fails at 2 cycles (``align_short_empty``). In the design the 24-cycle hold
window covers 16 cycles of skew and leaves 8 for the synchronizer spread.

**Short stops.** A stopped clock shorter than the empty window misassembles
records, as the interface allows. In every such trace the model dropped lock
at the first idle or marker slot after the gap, because the stopped lane's
flag disagreed with the others. No marker group was ever accepted from
different slots at the model's spacing.

Bench tests from the counterexamples
------------------------------------

==================================  ==========================================================================
Counterexample                      Bench test
==================================  ==========================================================================
``align_spacing_7``                 Markers at the 64-word minimum, lanes 1 to 3 lagging lane 0 by 8 words.
                                    Stop rxclk0 in provisional and in confirmed lock until the empty-lane
                                    count drops lock, and restart it at each offset in the marker period,
                                    also with lane 0 coming back earlier. No record may pass until a marker
                                    group of one slot confirms lock, and lock must return within three
                                    marker periods.
``align_spacing_7_livelock``        The same stops with a fixed skew on every lane and the lane buffers
                                    nearly full when lock drops. Lock must return.
``align_short_hold``                A lane lagging by the full 8 words with the largest synchronizer spread.
                                    The first marker group after reset must give provisional lock.
``align_short_empty``               A long run in confirmed lock at the full skew and the largest synchronizer
                                    spread, with no fault. Lock is never lost. A stop of rxclk0 that leaves
                                    its slice empty for exactly 3 cycles must drop lock (test=pause).
``align_mark_ignored``              Run rxclk2 faster than the other lanes until its buffer drops a word in
                                    confirmed lock. The record containing the marked word must not pass, and
                                    lock drops in that slot.
``bank_no_forwarding``              Two activations of one row, and of two rows of one SRAM word, in back to
                                    back bank slots. Each count is the number sent.
``bank_second_word_stale``          An activation of row p+2 directly followed by a fail capture of p, with
                                    p+2 in the second word read. The capture reports the new count.
``bank_refresh_retires``            An activation directly followed by a refresh-window marker for that bank,
                                    then idle cycles and a fail capture of a neighbor. The count is zero.
``bank_threshold_at_issue``         A fail capture directly followed by a ``THRESH`` write to the same bank.
                                    The capture uses the old threshold and the next one the new threshold.
==================================  ==========================================================================
