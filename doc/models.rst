..
   ==========================================================================
   models.rst : Murphi models of the window protocol
   ==========================================================================

==========================================
Window fetch unit: protocol models
==========================================

1 Models
========

The window advance, the return-buffer rings and the fallback order are
checked in two small Murphi models with the Rumur model checker, at the
smallest sizes at which requests collide. The message model follows the
messages between the loaders, the read engines, the rings, the AXI master and
the fallback unit, and treats every message that a state does not expect as
an error. The cycle model follows one list's advance controller clock by
clock, with its tables, and contains only the stalls and bypasses of the
specification and of the advance controller as designed. Each model is run
exhaustively and checks ownership, data, order and progress.

.. table:: Models and properties

   =================== ====================================== ===================================================
   Model               Covers                                 Properties
   =================== ====================================== ===================================================
   ``messages.m``      loaders, window overwrite, three rings ownership of window slots, data of every read,
                       with reservation, AXI on one ID, read  command order of window and fallback rows, every
                       engines, fallback table and order      partition completes (no stuck state, and from every
                                                              state completion is reachable)
   ``advance_cycle.m`` in-flight table, oldest pair, the      no slot is written while a partition in flight or
                       partition in classification, grant per in classification reads it, every read gets its
                       bank port, write buffers, registered   column, the direct and restructured release checks
                       read requests, and the ECO's lag phase agree every cycle, no bank port carries a read and a
                       and read hold                          write in one cycle, the loader and every partition
                                                              complete
   =================== ====================================== ===================================================

The models run outside CI, with ``make model`` at the top or ``make -C
model``. ``make -C model all`` checks both models and exits non-zero on an
error, on a cover statement that is never reached, on a verifier that does
not finish within 300 s, and on a verifier that cannot be built.
``make -C model check-faults`` builds each fault variant of section 6 and
fails unless every one gives its counterexample. The verifiers are generated
with ``--deadlock-detection stuck`` and compiled with ``-O2 -mcx16``. They run
on two threads, the fault variants on one, so that the same counterexample is
found each time. ``BUILD`` sets the build folder (``build/model`` by default).

2 Message model
===============

2.1 Agents
----------

A scenario gives a short list of partitions in command order. Each partition
has a macroblock row and column and, for each list it uses, its left and
right columns and whether it lies inside that list's window slot and rows.
The agents are the following.

* The lookahead puts the next partition into the classification stage, where
  it waits until it can be classified.
* Classification starts or restarts a list's window, raises the demand
  column, and sends a hit into the in-flight table of every list it uses or a
  miss into the fallback table.
* Each list's loader reserves ring space and requests the next line, and
  writes the line at its ring's head into its window slot. The advance
  releases the oldest pair when the loader needs its slot.
* The AXI master returns the requested beats in request order, one ID, and
  puts each into the ring that was reserved for it.
* Each read engine reads its table's oldest partition row by row into a
  one-beat row stream, after the pairs it touches are loaded.
* The fallback unit reserves and requests its table's rows in command order
  and drains each row, both lists together, into a one-beat stream.
* The pixel output takes rows in command order from the row streams or the
  fallback stream.

A beat returned without reserved space, a loader beat that was not requested
or arrives out of order, a fallback beat for a partition not in the table, and
a row at the output that is not the expected row of the expected partition
are errors.

2.2 Sizes
---------

The sizes are cut to the point where a ring, a table or a window fills with
two or three requests. The table gives the design's sizes and the model's.

.. table:: Message model sizes

   ============================= ========================== ===========================
   Item                          Design                     Model
   ============================= ========================== ===========================
   Lists                         2                          2
   Window                        4 column pairs             2 column pairs
   Picture row                   60 pairs                   3 pairs, 2 macroblock rows
   Lines a pair                  96 (64 luma, 32 chroma)    2
   Beats a line                  4                          1
   Loader rings                  96 beats each              2 beats each
   Fallback ring                 64 beats                   2 beats
   Requests in flight            bounded by the rings       2, in one AXI order
   In-flight table               8 a list                   2 a list
   Fallback table                4                          2
   Rows a partition              up to 30                   2
   Row streams                   aligner pipelines          1 beat each
   Window start, demand column   3 columns back, 4 ahead    1 column back, 2 ahead
   ============================= ========================== ===========================

2.3 Scenarios
-------------

The five scenarios below are checked in one run. Every interleaving of the
agents is explored for each.

.. table:: Message model scenarios

   === =========================================================== ========
   No. Partitions                                                  States
   === =========================================================== ========
   0   Pan with opposite vectors: a bi-predicted hit with list 0     7,883
       in its oldest pair and list 1 in its newest, then one
       partition of each list
   1   A list 0 hit, a bi-predicted partition outside both          111,996
       windows, a list 1 hit, a list 0 miss
   2   A list 0 hit in one macroblock row, then two partitions        528
       of the next row
   3   A hit at the right of the window, then a partition whose       295
       macroblock column steps back three columns
   4   Two crossing bi-predicted hits that fill list 0's table,      51,408
       a list 0 partition that waits in classification with its
       left column in the oldest pair, a list 1 partition right
       of the window
   === =========================================================== ========

3 Cycle model
=============

3.1 One cycle
-------------

One rule is one ``core_clk`` cycle of one list's advance controller. Its
inputs are chosen freely each cycle: a descriptor offered to the
classification stage (a rectangle anywhere in the picture, three in all), a
loader beat from the return buffer's single read, room in the aligner, and
room in the order and miss streams.

Two constants choose between two forms of the controller. The design form,
as the advance controller is written, releases the oldest pair with the
first write of the next pair and holds a partition right of the window in
classification until the window has advanced. The plan form decides the
release one cycle ahead of that write and sends such a partition to the
fallback unit. In each cycle the following happens.

A third constant, ``LOADER_PRIORITY``, adds the functional ECO of the
specification's section 7 to the design form. The model then keeps the
lowest pair that a bank is still writing as a register, loaded one cycle
after the writes as the advance controller's ``loaded_pair`` is, and the lag
phase and the read hold register. The lag is taken from the demand column
and that register. The hold is set after
a cycle with the lag, phase 2 and a read that keeps a beat of a pair inside
the window waiting in its bank's write buffer, and in a cycle with the hold
the read engine registers no read.
The hold only removes read issues, which the free input for room in the
aligner can remove in any cycle, so every state of the ECO variant, less its
own registers, is a state of the design form. The variant checks the
hold's own rules and progress with the holds in place.

1. The release check is evaluated twice, as the minimum over the table and
   the stage compared with the oldest pair (direct), and as one compare a
   candidate (restructured). A candidate holds the oldest pair when its left
   column lies in it or left of it.
2. The read registered in the previous cycle is done and its data checked.
3. Each bank without a read writes the head of its write buffer if that
   column lies in the window, and every write checks that its bank has no
   read in that cycle. A write of the next pair needs the oldest pair
   released, in the same cycle (design form) or decided one cycle before
   (plan form).
4. The stage is classified against the registered oldest pair unless the
   table is full or the order and miss streams have no room. In the design
   form a partition right of the window but within the demand column waits
   in the stage for the advance.
5. The read engine registers its next read if that column's beats have been
   written and no hold is set, and the table drops its head after the head's
   last read.
6. The demand column follows the partition in the stage, the write buffers
   take the ring head, the ring takes a returned beat, and the loader
   reserves its next line up to the demand column and one pair beyond the
   window. In the ECO variant the lag phase and the hold are updated.

3.2 Sizes
---------

The model keeps the bank structure and one row of each pair, so that a pair
is one luma line and one chroma line, as the table shows.

.. table:: Cycle model sizes

   ============================= ========================== ===========================
   Item                          Design                     Model
   ============================= ========================== ===========================
   Window                        8 column slots             4 column slots
   Picture row                   120 columns                8 columns
   Rows a pair                   64 luma, 32 chroma         1 luma, 1 chroma
   Luma line                     2 beats to each luma bank  the same
   Chroma line                   4 beats to the chroma bank the same
   Write buffers                 a line's share             2 luma, 4 chroma beats
   Loader ring                   96 beats                   4 beats
   In-flight table               8                          2
   Partitions                    stream                     3, each two columns wide
   Reads of one column           luma and chroma, each row  one luma (even and odd
                                                            banks), one chroma
   Demand column                 4 right of the macroblock  2 right of the left column
   ============================= ========================== ===========================

Partitions are offered as two-column rectangles, and one column wide only at
the last column. The constant ``NARROW_PARTS`` adds one-column rectangles
everywhere. That run of the design form, made once by hand on two threads,
reached 1,138,343 states and found no error in 564 s. It is past the time
limit and is not part of ``make -C model all``.

The ECO variant in ``make -C model all`` offers two partitions instead of
three. With three, a run made once by hand on two threads reached 827,718
states, fired 8,705,266 rules and found no error, with every cover statement
reached, in 373 s, past the time limit. It was made with the hold limited to
beats that a read keeps waiting and the lag taken from the registered lowest
pair (``make -C model check-advance_cycle_eco`` with ``PARTS=3`` and a limit
of 1,500 s). The third partition
adds the cases in which a partition waits in classification behind a full
in-flight table while the read engine is held. The design form's run keeps
three partitions, and every state of the ECO variant, less its own
registers, is one of its states (section 3.1).

4 Results
=========

The runs below are those of ``make -C model all`` on the shared development
machine, two threads, with the rules fired and the verifier's own time. The
whole target, with generation and compilation, took 4 min 59 s, and an
earlier run 5 min 15 s, as the machine's load varies. The ECO variant was
added at abb83bf, where the whole target with its four runs took 5 min 47 s
and gave the same figures for the first three runs, with 3 s, 103 s and
167 s. Once the ECO's hold was limited to beats that a read keeps waiting
and its lag was taken from the registered lowest pair, the whole target took
5 min 12 s, again with the same figures for the first three runs (5 s, 95 s
and 153 s). The ECO variant's row below is from that run.

.. table:: Model runs

   ======================= ============================== ========= =========== ======= ======
   Run                     Configuration                  States    Rules fired Time    Result
   ======================= ============================== ========= =========== ======= ======
   ``messages``            5 scenarios                    172,110   709,635     4 s     pass
   ``advance_cycle``       release with the write, wait   214,626   2,331,305   102 s   pass
                           for columns (design form)
   ``advance_cycle_plan``  release a cycle ahead, misses  302,393   3,621,515   169 s   pass
                           beyond the window (plan form)
   ``advance_cycle_eco``   design form with the ECO's     189,752   1,400,851   49 s    pass
                           read hold, two partitions
   ======================= ============================== ========= =========== ======= ======

Every cover statement was reached in each run. They include a loader line
waiting in its ring for the oldest pair, a beat returned while another ring
is full, a bi-predicted fallback row, full tables, the release held by a
partition in classification, by a left column on the odd column of the
oldest pair and by a miss left of the oldest pair, a release in the cycle a
partition is classified, and a loader write held by a read on its bank. The
ECO variant's own covers are a lag one column short of the threshold and at
it with a partition in flight, the lag taken in the cycle after its pair was
written, a third lag cycle with no beat waiting and
one with a beat waiting only on a bank without a read, the read engine held
with a read ready, and a loader write in the cycle after a hold.

5 Findings and decisions
========================

The models confirmed the fixes of design review R2, R3, R4 and R7. Design
review R8 is a throughput fault and is left to the workload run, and the
message model only shows that rows reserved one at a time complete with a
fallback ring that holds one row of each list. The models showed five more
points on which the specification was silent or wrong. Each is listed below
with the rule taken. Items 1 to 4 change the window rules of section 5 of
the interface specification, and all five belong in sections 2.2 and 2.4 of
the specification.

1. The demand column must never move left while a window lives. As written,
   four columns right of the newest classified partition, it moves left when
   the macroblock column steps back (a new slice in arbitrary slice order),
   and a hit already classified whose right pair was not yet requested then
   waits forever, with the output held behind it (fault
   ``messages_demand_newest``). The demand column is the largest one since
   the window started.
2. A window restart for the next macroblock row waits until the list's
   in-flight table is empty and its loader has consumed every line it
   requested. Restarting earlier lets a line of the old row arrive at the
   new window or overwrite a slot that a partition of the old row still
   reads (fault ``messages_early_restart``).
3. The partition in classification counts in the release check only when it
   has the window's slot and macroblock row (the model checks the row). A
   partition of the next row whose left column lies in the old window's
   oldest pair would otherwise hold the release that the loader needs
   before it can go idle, and the restart would wait forever (fault
   ``messages_stage_any_row``).
4. The direct and the restructured release checks must use the same compare.
   A candidate holds the oldest pair when its left pair is equal to it or
   smaller, so each parallel compare is a less-or-equal compare. An equality
   compare differs from the minimum when a miss left of the oldest pair
   waits in classification, which changes the cycle of the release and so
   the golden trace (fault ``advance_equal_compare``).
5. With the design's wait for columns, a partition right of the window waits
   in classification until the oldest pair is released. The demand column
   must then follow the partition while it waits, because the release needs
   a line of the next pair, and the loader requests no line beyond the
   demand column (fault ``advance_late_demand``).

The models also rest on the following decisions, which are part of the
design as checked.

* The loader may request lines up to one pair beyond the window before the
  oldest pair is released. Those beats wait at the head of the list's own
  ring. This is safe only with one loader ring a list (design review R2).
* Ring space is reserved when a request is taken, and a returned beat never
  waits for space, so ``m_axi_rready`` stays high. Without the reservation a
  fallback beat that finds its ring full holds every later beat on the single
  AXI ID (fault ``messages_no_reservation``).
* Fallback rows are reserved one row at a time with the lists interleaved.
  The model's fallback drain may take a row's beats from anywhere in its
  ring, so the deadlock of a list-major order comes from the reservation
  alone (fault ``messages_list_major``).
* A release taken with the first write of the next pair, as the advance
  controller does it, and a release decided one cycle before that write are
  both safe.
* The model lets every ring drain independently. The return buffer reads
  one beat a cycle for all rings, so its arbiter must serve only rings whose
  prefetch register has room, and must never wait on the consumer of one
  ring.

6 Counterexamples
=================

Each fault variant below is a constant of its model, set by
``make -C model check-faults``, and each gave the counterexample shown, with
the states explored and the length of the trace. The whole target took
4 min 4 s, 3 min 25 s at abb83bf with the ECO's variant added, and 2 min
53 s once the ECO's lag took the registered lowest pair. The state variables
that the ECO adds change the order in which the verifier meets states, so
``advance_late_demand`` gives a trace of 18 steps at abb83bf and of 19 steps
since the registered lowest pair was added, over the same states. The last column is the bench run that covers the case or should
be added.

.. table:: Fault variants and bench runs

   ============================== ============================================ ======= ===== ============================================
   Variant                        Counterexample                                States Steps Bench run
   ============================== ============================================ ======= ===== ============================================
   ``messages_shared_ring`` (one  Scenario 4. List 0's lines of the next pair   98,264    27 ``pan``: add two crossing bi-predicted hits
   loader ring, R2)               wait for the release at the head of the                    and a list 0 table held full by
                                  shared ring, held by a list 0 partition in                 ``pix_ready`` low, with a list 0 partition
                                  classification. List 1's lines for the                     in the oldest pair waiting behind it
                                  bi-predicted hit sit behind them. Deadlock.
   ``messages_no_reservation``    Scenario 1. Fallback rows fill their ring     20,624    20 new ``ring_pressure``: a hit needing an
   (no reservation)               while the output waits for a hit. The next                 unloaded pair, then fallback partitions of
                                  fallback beat blocks the AXI ID with the                   more than 64 beats, and an assertion that
                                  hit's line behind it. Deadlock.                            ``m_axi_rready`` is high outside fabric
                                                                                             reset
   ``messages_list_major``        Scenario 1. List 0's rows of the              64,308    42 ``bi_fallback``
   (fallback list by list, R7)    bi-predicted miss fill the fallback ring,
                                  and list 1's first row cannot be reserved.
                                  Deadlock.
   ``messages_demand_newest``     Scenario 3. The demand column moves back       7,112    16 new ``column_step_back``: a hit whose right
   (demand of the newest          below the hit's right pair before the loader               columns are the last the loader requests,
   partition)                     requested it. Deadlock.                                    then a partition three or more macroblocks
                                                                                             to the left in the same row, then a
                                                                                             configuration packet
   ``messages_early_restart``     Scenario 2. The window restarts for the next     285     8 new ``row_change``: the last partition of a
   (restart at once)              row while a line of the old row is in                      row with ``pix_ready`` low, then the first
                                  flight. A beat that was not requested                      partition of the next row for the same list
                                  reaches the loader.
   ``messages_stage_any_row``     Scenario 2. The next row's partition waits    37,024    24 ``row_change``: end the row early (the rest
   (stage of any row holds)       to restart and holds the old window's oldest               intra-coded, so no commands), so that lines
                                  pair, so the loader's line of the next pair                of the next pair wait when the next row
                                  never drains. Deadlock.                                    starts at column 0
   ``advance_no_stage`` (stage    A partition in the oldest pair is classified  81,338    25 ``release_race``
   not counted, R4)               in the cycle of the release and of the first
                                  write of the next pair, which overwrites a
                                  column it reads.
   ``advance_one_column`` (oldest A partition with its left column on the odd   98,695    27 ``release_race``
   column only, R3)               column of the oldest pair does not hold the
                                  release, and the line of the next pair
                                  overwrites that column.
   ``advance_equal_compare``      A miss left of the oldest pair waits in       96,619    27 ``release_race``: hold such a miss in
   (equality compares)            classification. The minimum holds the                      classification with the fallback table full
                                  release and the equality compares do not.                  while the loader waits to release, and
                                                                                             compare with the golden trace
   ``advance_late_demand``        A partition right of the window waits for     88,495    19 new ``wait_for_columns``: after a pause, a
   (demand at classification)     columns, and the demand column, raised only                partition whose right column lies beyond the
                                  at classification, stops the loader short of               window but within four columns of its
                                  the pair it needs. No progress.                            macroblock
   ``advance_eco_same_cycle``     A partition on columns 2 and 3 raises the    345,032    25 the bank read assertions of the ECO's
   (the hold taken by the grant,  demand column to 4 while the chroma bank                   advance controller (a hold leaves the
   ECO variant)                   still writes pair 1. In the third lag cycle                list's banks without a read in the next
                                  a chroma read keeps a chroma beat waiting                  cycle), on every run of ``make eco_bench``
                                  and the hold is set. In the hold cycle the
                                  grant gives the even luma bank to the
                                  loader's next beat while the luma read
                                  registered before uses it.
   ============================== ============================================ ======= ===== ============================================

7 Not covered
=============

The cuts of sections 2.2 and 3.2 leave out the following, which the
testbench must cover.

* Sizes. Full rings, tables of eight and four, windows of four pairs, rows of
  up to 30 beats and bursts of up to four beats are not checked, nor are
  three-column rectangles or, in the runs of ``make``, one-column rectangles
  away from the picture's edge.
* Luma against chroma columns. The models give a partition one column range
  for both. In the design the chroma rectangle can start one column right
  of the luma one, and the left pair is the smaller of the two.
* Rows. Window rows, field partitions, edge clamping and the vertical hit
  test are not modelled, and a partition outside its slot or rows is only a
  miss.
* The configuration barrier, ``window_flush`` and ``loader_idle``, both
  resets and their replay of bursts (design review R5 and R6), and AXI error
  responses.
* The return buffer's single read a cycle, its prefetch registers and the
  clock crossing. The rings drain independently in the message model.
* Throughput, and the gain of the functional ECO. The ECO variant checks the
  hold's rules and progress with two partitions, and three only in the run
  made by hand (section 3.2). It leaves out ``window_valid``, with it the
  end of the lag at a configuration packet, and the counter's behaviour at
  resets, which the testbench must cover.
* Only one list is modelled cycle by cycle. The message model joins the two
  lists only through bi-predicted partitions, the rings and the output.
