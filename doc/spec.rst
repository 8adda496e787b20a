..
   ==========================================================================
   spec.rst : specification, floorplan and clocking
   ==========================================================================

===========================================
Reference window fetch unit: specification
===========================================

1 Design
========

The window fetch unit supplies reference pixels to the interpolator of an
H.264 and MPEG-2 decoder that decodes one 1080p30 stream. The parser sends
one 64-bit command per partition and reference list. The unit keeps, for each
of the two reference lists, a window of the reference picture around the
current macroblock in on-chip SRAM, loads the window ahead of use in whole
DRAM bursts over a 64-bit AXI4 read master, and streams each partition's
reference rectangle, filter margins included, to the interpolator in command
order. Partitions that fall outside their window are fetched from DRAM row by
row. The ports, packets and visible behaviour are given in the interface
specification, which is the reference for verification.

The block is implemented flat in IHP SG13G2 as the level ``window_fetch``,
with nine SRAM macros. The requirements estimate about 31,000 cells as
placed. With ``REF_SLOTS`` at 8 the block as built has 40,792 cells as
synthesized and 56,691 as placed, scan flip-flops, the clock trees and
repair buffers included (run 08), under the ceiling of 62,000. It has two clock
domains, ``core_clk`` at 115 MHz and ``fabric_clk`` at 133 MHz, which are
asynchronous.

The split of the reference store into luma and chroma parts of the two lists,
the 32-byte line as the unit of DRAM transfer, and the rule that a field
partition reads only rows of its own parity follow Memory Access
Optimization, article 1, sections 1.1 and 2. The fallback table follows the
non-blocking principle of Design of a Multithreading Non-blocking Cache,
section 2: later partitions are fetched while an earlier miss waits, and
results are returned in order.

2 Operation
===========

2.1 Data flow
-------------

The following table lists the units in the order a command passes them.

.. table:: Units

   ================ ========== ===================================================================
   Unit             Domain     Function
   ================ ========== ===================================================================
   cmd_intake       core       skid buffer on the command port, decode of partitions and packets
   config_regs      core       FRAME, STRIDE, WINDOW and the base-address table of REF_SLOTS slots
   lookahead        core       256-word queue in SRAM, bypass when empty, reference rectangles,
                               pairing of bi-predicted commands, configuration barrier
   advance_ctrl x2  core       per list: classification, in-flight table of 8 partitions, oldest
                               column pair, overwrite check, grant of each bank port
   window_loader    core       column-pair sequencing, line requests, a write buffer per bank
   read_align x2    core       per list: row sequencing, field parity, clamping, bank data capture,
                               alignment into 16-byte beats
   fallback_fetch   core       table of 4 out-of-window partitions, row requests, alignment
   return_buffer    both       two 256x32 two-port SRAMs as one 64-bit buffer with three rings
   axi_read_master  fabric     request FIFO from the core, AR issue, R beats into the rings
   pixel_output     core       command-order merge of window and fallback rows, output skid buffer
   ================ ========== ===================================================================

A command is registered by ``cmd_intake`` and written into the queue, or
passed around it when the queue is empty. The lookahead takes commands from
the queue in order, joins the two commands of a bi-predicted partition into
one descriptor, and computes the luma and chroma rectangles. The two advance
controllers classify the descriptor in one cycle as a window hit or a miss. A
hit enters each of its lists' in-flight tables and is read by the list's
read engine once the column pairs it touches are loaded. A miss goes to the
fallback unit, which fetches each row as the 8-byte beats that cover it. The
output unit takes rows from the read engines and the fallback unit in the
order of classification, which is the order of the commands.

2.2 Window
----------

Each list's window covers one reference slot, 8 columns of 16 pixels by 64
luma rows and the matching 8 columns of 16 chroma bytes by 32 rows. Its rows
are fixed for a macroblock row at ``clamp(16 * mb_y - 24, 0, H - 64)``, which
gives a vertical reach of 22 rows above and 21 rows below a 16-row partition
with its filter margin. Its columns form a circular buffer of four column
pairs.

A DRAM line is 32 bytes, one burst of four 64-bit beats, and holds two
columns of one row. The window is therefore loaded and released in column
pairs, and the oldest column is always even. Loading one pair takes 64 luma
lines and 32 chroma lines, 384 beats. The window moves by one pair every
second macroblock, so a macroblock costs 192 beats for each list in use.

The loader loads pairs in increasing order up to the demand column, four
columns right of the rightmost macroblock of any partition of the list with
its window slot classified in the window's row, whether or not its other
list hits. That lead of about three macroblocks (over 1,000 core cycles) is
more than the time to load one pair. Before it loads a fifth pair it must release the oldest. The
release is allowed only when the left column of every partition in flight
in that list, and of the partition being classified in the same cycle, lies
right of the oldest pair. Counting the partition being classified closes the
race in which a partition whose left edge is in the oldest pair is classified
against the old pair in the cycle the pair is released (design review R4).

2.3 Bank layout
---------------

Each list has three 512x64 banks. The luma even bank holds the 8-pixel
segments with an even segment number, the odd bank those with an odd one,
so that any 16 aligned pixels of a row come from one read of each. The
address of a luma segment is the window row (6 bits) and the column slot
(3 bits, column modulo 8). The chroma bank holds 32 rows of 16 segments of 8
bytes, addressed by chroma row, column slot and half. A luma read cycle
returns 16 pixels and a chroma read cycle 8 bytes.

2.4 Advance loop
----------------

Each cycle each advance controller grants each of its three bank ports to a
read of its read engine or to a write from that bank's write buffer, and
decides whether the loader may overwrite the oldest pair. In the base design
a loader write is granted only when the bank has no read in that cycle. Each
bank has a write buffer of at least one line's share of beats (two luma
beats, four chroma beats), so a bank that is busy reading does not stop its
list's ring from draining.

The ECO revision of section 7 keeps this grant as it is. It gives the loader
more port cycles by holding the read engine for a cycle, which each advance
controller decides one cycle ahead (section 7.4).

The decision resolves in one cycle because the interpolator's schedule
assumes cycle-exact issue. In its direct form the path runs from the
in-flight left edges through a minimum over nine values, a compare with the
oldest pair and the grant, to the enables and addresses of three banks. The
first RTL was written in that form (03526b6), and the trace of its workload
run, with its round robin written as a case over the three turns as the
RTL now has it, is the golden trace that every later RTL must reproduce
cycle for cycle (``make golden_trace``).

The loop as built keeps, for each in-flight entry, a registered result of
the compare "left pair at or left of the oldest pair". In the cycle of a
release each result is reloaded from the compare with the next pair, so it
is ready for the following cycle. Only the partition being classified is
compared in the cycle. The pair that a release makes room for (oldest plus
four) is a register, and the bank address follows the grant. Both forms
must use the same "at or left of" compare: with an equality compare they
differ when a miss left of the oldest pair waits in classification, and the
release moves by a cycle. The direct form is kept as assertion-only logic
and compared with the built form in every cycle.

A window is restarted for a new macroblock row only once the list's
in-flight table is empty and its loader has consumed every line it
requested. The partition being classified counts in the release check only
when it has the window's slot and row, and the demand column counts it while
it waits. The protocol models found each of these rules necessary.

2.5 Return buffer and rings
---------------------------

The two 256x32 two-port SRAMs form one buffer of 256 64-bit beats, written on
``fabric_clk`` and read on ``core_clk``. It holds three rings, one loader ring
for each list and one fallback ring, so that no list's loads wait behind the
other list's and no load waits behind fallback data (design review R2). Space
for every beat is reserved when its burst is issued, so ``m_axi_rready`` never
falls for lack of space. Fallback rows are reserved and issued one row at a
time in command order, and the two lists of a bi-predicted partition are
interleaved row by row, so the oldest fallback can always complete (design
review R7 and R8).

2.6 Configuration barrier
-------------------------

A configuration packet waits in the lookahead until every earlier partition
has left the block and the loader has consumed every line it requested. The
hold that stops the loader's line requests rises only once every earlier
partition has left, because a window hit in flight may still need lines, so
until then the loader goes on loading the old windows. The packet is then
applied and both windows are emptied. Lines that the loader fetches while it
waits are discarded when the packet empties the windows.

3 Budgets
=========

3.1 Return buffer drain
-----------------------

The return buffer is read once a core cycle, so it delivers at most one beat a
cycle to the loaders and the fallback unit together. That is the bound on
throughput. The loads of one macroblock are given below.

.. table:: Loads per macroblock

   ============== ============= =========== ===================
   Row type       Lists loaded  Beats       Drain cycles (min)
   ============== ============= =========== ===================
   P              1             192         192
   B              2             384         384
   ============== ============= =========== ===================

The workload of section 3.4 has one P row and two B rows, which averages 320
drain cycles a macroblock before fallback beats and row starts. A fallback
luma row costs up to 4 beats and a chroma row up to 3, so a 16x16 fallback
partition costs about 111 beats in one list. At 3% of partitions this adds
about 10 beats a macroblock.

3.2 Ring sizes
--------------

A loader ring must cover the bursts in flight over the DRAM latency. With 60
to 150 fabric cycles of read latency (up to 1.13 us) and about 6 core cycles
of crossing, the round trip is up to about 136 core cycles. A B row drains
each list at about 0.5 beat a cycle, which needs 68 beats in flight. The
loader rings have 96 beats (24 lines) and the fallback ring 64 beats (16
luma rows of 4 beats), 256 beats together, the whole buffer. A fallback ring
sized for a whole 16x16 partition would have taken 240 beats and starved the
loaders (design review R8).

A P row loads one list alone, and its 96 beats in flight over a round trip of
up to 136 cycles let it drain at about 0.7 beat a cycle, not one. The bench
measured 286 to 300 cycles a macroblock over stretches of one list
(``ahead_of_window`` and ``row_change_hits``, RTL of f1600cf), against 192 for
the drain alone. The workload stays within its 400 cycles because the B rows,
which drain both lists at half a beat a cycle each, are not held back so.

3.3 Bank ports
--------------

The following table gives the port cycles of one bank in one macroblock. A
luma read cycle uses both luma banks.

.. table:: Bank port cycles per macroblock

   ============ ============= ============================ =========
   Bank         Loader writes Reads                        Total
   ============ ============= ============================ =========
   luma even    64            42 (one 16x16) to 144 (4x4)   106 to 208
   luma odd     64            42 to 144                     106 to 208
   chroma       64            27 to 72                      91 to 136
   ============ ============= ============================ =========

Each total is well inside the 400 cycles a macroblock, so separate grants
per bank keep reads and loads from waiting for each other. With a single
grant per list the loads would only use the list's idle read cycles, and a
bi-predicted macroblock of four 8x8 partitions needed 502 cycles (design
review R1).

3.4 Throughput target
---------------------

One macroblock every 400 core cycles is 85% of the clock at 1080p30
(8,160 macroblocks a frame). The sustained workload is three rows of 120
macroblocks, one P row and two B rows, with partitions mixed evenly over
16x16, 16x8, 8x16, 8x8 and 4x4, about 3% fallback and 5% field partitions.
Its run reports ``cycles_per_macroblock`` and must stay at or below 400. It
also reports the B rows alone and a stretch of 4x4 partitions.

3.5 Window-hit latency
----------------------

A window hit with the queue empty presents its first beat at most 12 cycles
after its command's handshake (for a bi-predicted partition, the handshake of
its list-1 command). Measured that way the block takes 11 cycles (section
7.6). The stages are counted below.

.. table:: Latency of a window hit

   ====== ==========================================================
   Edge   Stage
   ====== ==========================================================
   t      command handshake (list-1 command of a bi-predicted
          partition), registered in the intake
   t+1    queue bypass
   t+2    rectangle
   t+3    descriptor registered
   t+4    classification
   t+5    bank address and enable registered
   t+6    SRAM read
   t+7    capture register at the macro output
   t+8    align, first stage
   t+9    align, second stage
   t+10   row beat registered (a second read cycle for wide rows)
   t+11   output register, pix_valid
   ====== ==========================================================

One cycle is left to spare.

4 Memories
==========

4.1 Instances
-------------

The nine SRAMs are the kit's macros, each behind a wrapper that ties the
BIST pins off, ``A_DLY`` and ``B_DLY`` to 1, and the bit masks high, since
every write is a whole word. Every SRAM is disabled while ``scan_en`` is
high.

.. table:: SRAM instances

   ======================== ================================== ========= ==============================
   Instance                 Macro                              Clock     Use
   ======================== ================================== ========= ==============================
   u_queue                  RM_IHPSG13_1P_256x64_c2_bm_bist    core      command queue
   u_bank_l0_even, _l1_even RM_IHPSG13_1P_512x64_c2_bm_bist    core      luma even segments
   u_bank_l0_odd, _l1_odd   RM_IHPSG13_1P_512x64_c2_bm_bist    core      luma odd segments
   u_bank_l0_chroma, _l1_.. RM_IHPSG13_1P_512x64_c2_bm_bist    core      Cb/Cr segments
   u_return_low, _high      RM_IHPSG13_2P_256x32_c2_bm_bist    A fabric  return buffer, bits 31:0 and
                                                               B core    63:32
   ======================== ================================== ========= ==============================

4.2 Timing
----------

The 512x64 macro's clock-to-output at the slow corner is about 6.45 ns, 6.77
ns with the 5% derate. After 0.26 ns of setup uncertainty and the capture
flop's setup, about 1.45 ns of the 8.695 ns cycle is left, so every SRAM
output is captured by a register placed at the macro's pins with no logic in
between. The 256x64 and 256x32 macros need about 5.2 ns and follow the same
rule. The address, enable and data inputs have several nanoseconds of setup
to spare, but need about 0.85 ns (address) and 1.05 ns (data) of hold at the
slow corner on about 650 pins, which the flow provides with hold buffers and
a hold margin into the SRAMs.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

.. table:: Clocks

   ============ ========== ========== ============ =============================
   Clock        func       shift      Uncertainty  Loads
   ============ ========== ========== ============ =============================
   core_clk     8.695 ns   40 ns      0.26 / 0.05  core registers, 7 SRAMs, port B
   fabric_clk   7.518 ns   40 ns      0.225 / 0.05 fabric registers, port A
   ============ ========== ========== ============ =============================

Uncertainties are setup and hold. Both clocks enter at the southwest corner,
beside the chip's clock generator. Each tree runs as a trunk from its pin to
the centre of its domain's loads and is balanced from there. The insertion
delay must be at most 2.7 ns and the skew at most 0.6 ns in each domain, SRAM
clock pins included. Port budgets count from the mean clock arrival at the
block's registers, because the chip balances its tree to the insertion delay
that the block reports.

5.2 Crossings
-------------

The domains meet only in the return buffer and the AXI master. The request
FIFO crosses from core to fabric and the three rings from fabric to core. The
request FIFO's pointers count entries modulo 16 for its 8 entries, and each ring
publishes a free-running count of completed bursts modulo 32, so every pointer
that crosses is a Gray count of a power of two and changes one bit a step,
also where it wraps. The rings' 96 and 64 beat slots are addressed by local
counters of each side, which never cross. Pointers and status flags pass
two synchronizer stages, and data is held stable while its pointer crosses.
Every crossing is bounded at 7.5 ns by the constraints.

The error flag of each burst crosses without a synchronizer. The fabric side
writes it at the edge that publishes the burst's completed count, and the
core side reads it only after that count has passed both stages, so a flag
is at least two core edges old when it is sampled. A flag is written again
only after its burst has been read, because a ring's burst records bound its
unread bursts to its flags (24 and 16 records against 32 and 16 flags). The
core chooses the flag of its read through gates into the error register of
the SRAM stage (``read_error_q``), and every flag reaches that register by a
single path, which the settled choice closes for all flags but the one read.
A flag written while another is read therefore cannot pulse the register's
input. When no read is issued the register may sample a changing flag, and
then no prefetch word loads it. ``make warning_proofs`` checks the age of
the flag at every read in four bench runs and counts the paths in the
synthesized netlist.

Arrays of the three rings are indexed by two-bit ring numbers, and the
24-entry burst records by five-bit pointers, so the RTL can name an entry
past the end. No such read is used. Requests name rings 0 to 2 only, the AXI
master uses a ring's write address and completed count only with a kept beat
or a completed burst, whose ring comes from a request, and the record
pointers wrap at their last entry. The round robin names each of the three
turns in a case of its own, with a turn of 3 read as 0, and reads no
computed index.
Formal proofs show this with every value past the end left free (``make
warning_proofs``). The proof of the AXI master's outstanding queue runs with
4 of its 64 entries, since its logic is the same at every power of 2.

5.3 Resets
----------

Each domain's reset is asserted asynchronously and released through a
two-stage synchronizer of that domain. Every crossing is reset from both
resets, but a reset reaches the other domain only as data: two plain stages
of that domain sample the other reset pin, and their output, ANDed with the
domain's own synchronized reset, clears that side's pointers, pointer
synchronizers and status flags at a clock edge. Clearing the flags blocks
the side's reads and writes in the same cycle (design review R5 and the
second review's case 2).

The pointers that a domain sends to the other are not cleared at the
assertion of its own reset. Three plain stages of the domain's own clock
sample its synchronized reset, and the pointers are cleared when the third
stage falls, which is more than two and at most four of its own cycles after
the reset pin falls. The other domain's two stages have sampled the reset
pin by then, so a pointer that jumps to zero never shows before the flag
that blocks its reads. A reset of the other domain clears the pointers at
once, because the other side's synchronizers are already cleared by its own
reset. This holds under two rules on the clocks and resets, which the
testbench asserts:

* each clock's period is less than twice the other's (8.696 ns and 7.519 ns),
  so that two cycles of the sending clock outlast one of the receiving clock;
* a reset of one domain alone lasts at least four cycles of the other
  domain's clock and three of its own, which both keep running, so that the
  other domain samples it and the pointers are cleared before it is released.

The pointers' synchronizers therefore keep two stages, and a crossing adds no
latency in steady state. The workload's trace equals that of 03526b6 cycle for
cycle.

A core reset alone clears the queue, the windows, the tables and the
configuration, and holds ``cmd_ready`` and ``pix_valid`` low. The fabric side
stops issuing bursts once its two stages have sampled the reset, at most three
``fabric_clk`` edges after it falls, keeps ``m_axi_rready`` high and discards
the beats of bursts already issued, counting them down. Core requests resume only after
the fabric side reports, through a synchronizer, that no burst is outstanding.

A fabric reset alone holds ``m_axi_arvalid`` and ``m_axi_rready`` low. The
core side keeps accepting commands and stalls its output. Afterwards it issues
again every burst whose beats it has not fully consumed, for its beats not yet
consumed, so that no row is sent twice and none is missing (design review R6).

The return SRAMs are written on ``fabric_clk`` and read on ``core_clk``,
and the core side reads a slot only once the completed-burst count that
covers it has crossed, so a write and the count that publishes it must stop
at the same edge. The registers that drive the SRAMs' write port, the
completions that count its bursts and the flag that keeps returning beats
take the fabric side's crossing reset through two plain stages of
``fabric_clk`` (``reset_edge``), and the outstanding-burst queue, the
returning burst's state and ``accept_q``, the copy of ``m_axi_rready`` that
takes the beats, take the synchronized fabric reset the same way. Both
copies assert and release just after an edge, two edges after the reset
they copy, so nothing that loads the write port changes between edges, and
the last write and the last completion before a reset fall on the same
edge. ``m_axi_arvalid`` and ``m_axi_rready`` still fall at once with the
reset, and ``ready_q`` stays behind the crossing reset, so that no request
is offered after the third edge of a core reset. Bursts are issued only
once ``ready_q`` and the kept flag are both high, so no beat of a new burst
arrives before the copies are released. The core side writes no memory
that the fabric side reads. ``make reset_domains`` checks every memory port
that writes data read in the other domain: each flip-flop that drives it,
or loads one that does, must change at its clock's edges only.

Each crossing reset is formed from registers of its own domain only: the
domain's release stage, the stage that samples the other reset pin and, for
the sent pointers, the last hold stage, through an AND, an OR and the test
mode multiplexer. At a clock edge the release stage can only rise and the
other two can rise or fall. The release stage falls only with the reset pin.
Inputs that move apart at one edge can therefore pulse a reset that is
asserted before and after the edge, which releases it briefly. They can pulse
a released reset only where the reset pin falls at that edge or the release
stage rises as the last hold stage falls, which the next paragraph treats.
A release pulse changes no flip-flop, because it starts after the removal
window of the edge that launched it and ends before the recovery window of
the next. On the routed layout of 06b756f (``make warning_timing``, nominal
extraction) the worst removal slack of these 165 reset pins is 0.330 ns at
the fast corner, and their latest fall arrives 3.794 ns before the recovery
window at the slow corner. Such a pulse does occur where one domain is
released in the cycle in which the other's reset is sampled (``make
warning_covers``).

A pulse that asserts a pointer reset needs the reset pin to fall as the last
hold stage rises, three edges after the domain's own release. A release never
meets the fall of that stage, because every reset lasts three cycles of its
own clock. The pointers that the domain sends are still zero at that edge,
because no request is accepted and no burst is issued or completed that soon
after a reset, so a pulse that clears them changes nothing. The RTL clears
them in the same way when the pin falls in the cycle before that edge. A
formal proof shows both on the return buffer with free clocks, reset pins
and requests, at any ratio of the clocks, where every reset lasts as the
second rule above asks, also where it overlaps the other reset (``make
warning_proofs``).

5.4 Modes
---------

.. table:: Modes

   ====== ========= =========== =============================================
   Mode   scan_en   test_mode   Timing
   ====== ========= =========== =============================================
   func   0         0           both clocks at speed, full port budgets  
   shift  1         1           both clocks at 40 ns, 40% port budgets
   ====== ========= =========== =============================================

Eight scan chains are stitched, ``scan_in[7:0]`` to ``scan_out[7:0]``.
Chains 0 to 5 hold ``core_clk`` flip-flops and chains 6 and 7 ``fabric_clk``
flip-flops, so no chain mixes clocks and no lockup latch is needed. No chain
ends on the first stage of a synchronizer. Clock gates are
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable
on ``scan_en``. In test mode the reset synchronizers pass the reset pins
through, so that scan capture controls every asynchronous reset.

The RTL's assertions judge functional mode only: each one on the design's
state is disabled while its reset is asserted or ``scan_en`` or
``test_mode`` is high (``disable iff (!rst_n || scan_en || test_mode)``,
with the unit's own reset), so none is evaluated in scan shift or in a
capture pulse.

The kit has two integrated clock gates, and only ``sg13g2_slgcp_1`` has the
test enable that full scan needs to open every gate in shift. Both are marked
dont_use in the kit's Liberty and in the flow's platform settings, as
integrated clock gates usually are so that synthesis does not use them as
logic, and the wrapper places the cell by name. The enable of each gate has
setup and hold checks against its clock from the cell's timing arcs, which
static timing reports as clock-gating checks. All 330 gates of release 1.1
are timed in functional mode at both corners. On the routed base of release
1.1 (run 14) the worst enable setup slack is 0.865 ns at the slow corner and
the worst hold slack 0.263 ns at the fast corner (``make warning_timing``),
against 1.099 ns and 0.316 ns on the layout of 06b756f.

A register that holds its value in most cycles sits behind a gate whose
enable is its load condition, and registers with one load condition share a
gate. The registers keep their asynchronous resets. Release 1.2 adds 56 gates
to the RTL: 37 for the held data of the units, and 19 for counters, queue
pointers and row positions that change in a few percent of the cycles.
Synthesis places 386 gates, with 12,463 registers as before. The AXI
master's queue tail shares the address register's gate. The table below
lists the register groups behind the gates. Three data registers are
loaded only in the cycles whose value is read later, and their contents in
other cycles reach no output: the queue output register, the ring write data
and the fallback burst stage. The entries of the loaders' write buffers take
their input through an AND with their own load condition, so they see the
beat bus only in the cycle they load (section 8.2, P6).

.. table:: Register groups gated in release 1.2

   =============== ========================================= =============================================
   Unit            Registers                                 Enable
   =============== ========================================= =============================================
   lookahead       ``queue_output``                          read issued in the cycle before
   lookahead       ``write_pointer``, ``read_pointer``       queue write, queue read
   lookahead       ``rect``, ``rect_word``                   rectangle stage load
   lookahead       ``desc``, ``partition_index``             descriptor sent
   advance_ctrl    ``table_left``                            partition pushed
   advance_ctrl    ``table_valid``, head, tail, count        partition pushed or done
   advance_ctrl    ``bank_pair``, ``bank_beats``             restart or a loader write to any bank
   advance_ctrl    ``window_row``, ``window_mb_y``           restart
   list_loader     ``multiplier``, ``multiply_step``         restart or multiply step
   list_loader     ``request_pair``, group, kind             restart, address step or line request
   list_loader     ``drain_pair``, group, kind, beat         restart or beat drained
   return_buffer   reserved beats of each ring               request accepted or read granted on that ring
   return_buffer   read slot and burst count of each ring    read granted on that ring
   burst_record    head, tail, count, head beats             push, rotation or beat read
   burst_record    ``pass_left_q``, ``armed_q``, ``first_q`` replay hold, armed or replay step
   axi_read_master ``write_data_q``                          beat kept for the rings
   axi_read_master ``error_flag_q`` of each ring             burst completed on that ring
   fallback_fetch  ``u_stage3``                              burst stage loaded with a valid burst, or split
   fallback_fetch  ``u_span`` (span and ``window_low``)      setup end or beat taken
   lookahead       ``queue_count``                           queue write or queue read
   lookahead       ``outstanding``                           descriptor sent or partition done
   list_loader     ``outstanding``                           line requested or line drained
   list_loader     ``flag_chroma``, row, slot, error         line drained
   write_buffer    ``write_pointer``, ``read_pointer``,      push or pop
                   ``count``
   read_align      ``queue_head``, ``queue_tail``,           partition pushed or popped
                   ``queue_count``
   read_align      ``phase_chroma``, ``row``, ``offset``,    read issued
                   ``read_index``
   read_align      ``rows_in_flight``                        first read of a row issued or row popped
   axi_read_master ``queue_tail_q``                          address loaded (the address register's gate)
   pixel_output    ``order_write``, ``order_read``,          order taken or popped
                   ``order_count``, ``head_index``, head
   pixel_output    ``u_pix_data``, ``pix_tag`` (gates of     output free and a beat offered next
                   release 1.1, enable narrowed)
   =============== ========================================= =============================================

``test_mode`` is constant in each mode. It reaches the pointer resets through
two multiplexers, the reset synchronizer's and the pointer hold's, so a change
of it can pulse them, and it must change only while both reset pins are low.
A pulse then meets registers that are cleared anyway. In test mode every
asynchronous reset comes from its pin, and the stages behind the crossing
resets cannot pulse them in shift or capture. Scan capture must pulse one
clock at a time, so that no register samples a register of the other clock
as it changes, as the ring error register samples the fabric side's flags.

6 Floorplan
===========

6.1 Outline
-----------

The RTL was frozen at commit 3fdb560, and the outline was fixed from its
measured area. Global placement of that RTL on the planned die gave 50,342
cells of 1,136,419 um2 (scan flip-flops and the ``scan_en`` tree included),
against 40,239 synthesized cells. With the macros' 1,186,328 um2, cells and
macros take 2,322,747 um2, and 52% utilization asks for a core of 4.467 mm2.
A 3:2 die of 2,640 um by 1,760 um (4.646 mm2) with a core from (20.16,
22.68) to (2,619.84, 1,735.02) um, 4.452 mm2 on the site and row grid, gives
52.2%. The planned die of 2,300 um by 1,530 um would have been 69% full.
After freeze, an RTL change needs a reason from a report, a review or a
failing test, written in its commit. Four followed: the peer-reset
synchronizers and the pointers' third stage (d698cb4, from the second
review's case 2 and the reset-domain check), the masked tag lists (867cba6,
from the failing four-state check), assertions on the synchronized counts
(9a9c3b1, from case 1), and the delayed clearing of the sent pointers in
place of the third stage (from the workload trace, which the third stage had
moved by up to 347 cycles against that of 03526b6). The outline stands.

6.2 Regions
-----------

The macros are placed in R0 or MX only, so that their Metal4 supply pins are
crossed by horizontal Metal5 straps. Over a macro only Metal5 is free for
signals, so vertical traffic between the bank rows and the centre uses a
spine between the bank columns and the columns' outer ends.

.. table:: Floorplan regions

   ================= ================================================================
   Region            Contents
   ================= ================================================================
   North corners     u_return_low (northwest) and u_return_high (northeast), pins south
   North centre      AXI pins between the return SRAMs, AXI master and fabric logic
   West, upper half  command pins and intake; u_queue in MX with pins north
   South             six banks in two columns: list 0 from x 380 to 1,165 um, list 1
                     from 1,415 to 2,200 um; luma even banks at the bottom facing
                     north, luma odd above them facing south across a 183 um channel
                     of capture registers and write buffers, chroma above facing north
   Spine             250 um between the bank columns, joining channels and centre
   Centre band       advance controllers at the spine end of their luma channels,
                     aligners above each column, loader and fallback between them,
                     lookahead and configuration to the west
   East strip        pixel output merge, skid buffer and pins
   Southwest corner  clock, reset and scan pins
   ================= ================================================================

The luma channels were planned at 120 um. About 600 nets leave each of them
through its mouth into the spine on Metal3 and Metal5 alone, and a 122 um
channel overflowed there by 70% at the first global route, so the channels
are 183 um wide. About 377 of those wires (captured luma data, loader data,
bank addresses) were counted in the plan. A 250 um spine gives over 600 vertical tracks on Metal3 and
Metal5 together at the kit's pitches, where an 80 um spine gave about 200
(design review R9).

The pixel output is held in a placement region 200 um wide along the east
edge, from y 490 to 1,570 um, so that its output and skid registers stand
behind the pixel pins. Section 6 of the integration notes gives the pin
order of every edge.

6.3 Layers and grid
-------------------

Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, with
Metal5 straps across every SRAM's Metal4 supply pins. TopMetal2 stays free
for the chip. The block's supply pins are on TopMetal1, and static IR drop is
judged with feed points where the chip's TopMetal2 straps cross them, at the
pitch given in the integration notes. The drop must stay within 2% of the
supply on each rail.

6.4 Spare cells
---------------

The base carries spare cells so that a late functional change is made in the
metal layers alone, and both revisions ship from one set of base masks. The
spares are placed, tied and scanned with the base, and an ECO that uses them
changes only wires and vias (section 7.8).

The mix and count follow from the ECO of section 7 mapped onto the spare
types, and from the usual late fixes: an inverted or added term in a grant or
a counter (inverter, NAND2, NOR2, AND-OR-invert), a register (scan flip-flop)
and a buffer for a long ECO net. The spare types are the kit's smallest
drives. The flip-flop is ``sg13g2_sdfrbpq_1``, the cell of the grant
registers, with scan and an asynchronous reset. XNOR2 stands for the
exclusive-or pair, since the ECO's lag compare needs it and XOR2 is an
XNOR2 with an inverter. The table below gives the ECO of section 7.5 on
these types for one list.

.. table:: The ECO of one list on the spare types

   ============= ========== ============ ===================================================
   Type          Controller Read engine  Use
   ============= ========== ============ ===================================================
   XNOR2         7          0            lag compare (6), phase step (1)
   MUX2          6          0            lag compare carry chain
   NAND2         5          0            lag, both grant terms, hold
   NOR2          7          1            lag, counter (2), beat waiting (3), phase two,
                                         wait term
   INV           4          1            lag complement, beat waiting (2), hold, wait term
   A22OI         1          0            beat waiting on bank 0 or 1
   Flip-flop     3          0            ``lag_phase[1:0]``, ``read_hold``
   ============= ========== ============ ===================================================

One list takes 35 spares, 33 of them in its advance controller. The table
counts two inverters for the taps of ``needs_advance`` that are found in
the positive polarity, as in list 0 of release 1.0. Each tap found positive
takes one inverter, so list 1, whose three taps were all positive, takes
five, and twice that is within the twelve that its islands hold. If every
tap of both signals were positive, a list would take eight inverters,
which its islands hold, though not twice over.

Spares stand in islands of two rows. Every island holds one of each type,
with BUF2 and A21OI added, and the tie cells of its inputs. A grant island
holds about twice as many gates, so that six of them hold twice the ECO's
gates of each type. The islands are given in the table below.

.. table:: Spare islands

   ============ =========================================================== ======= ==========
   Island       Cells                                                       Cells   Area (um2)
   ============ =========================================================== ======= ==========
   Grid         INV, NAND2, NOR2, A21OI, A22OI, XNOR2, MUX2, BUF2,          13      174
                flip-flop, 3 TIELO, 1 TIEHI
   Grant        2 INV, 2 NAND2, 3 NOR2, A21OI, A22OI, 3 XNOR2, 2 MUX2,      22      263
                BUF2, flip-flop, 5 TIELO, 1 TIEHI
   ============ =========================================================== ======= ==========

The islands are placed as follows.

* Grid islands stand on a 200 um grid over the standard-cell area. A grid
  point that falls on a macro, its halo, a keep-out or an advance region
  moves to the nearest free place within 60 um, or is dropped.
* Each advance region holds six grant islands, in two columns 56 um apart
  and three rows 45 um apart around the centre of the controller's grant
  registers (``bank_pair``, ``bank_beats``, ``oldest_pair``,
  ``overwrite_pair``), at most 150 um from it.
* Grid points lie at 100 um plus multiples of 200 um from the core's
  lower left corner.
* Four grid islands stand around each read engine's wait gate, which drives
  ``issue_valid``, 25 um to either side and 10 um above and below it.
* One grid island stands at the middle of each macro's pin edge, outside
  its halo, for the bank and queue interfaces.

The reserve of each controller is checked against twice its ECO.

.. table:: Reserve of one advance controller (six grant islands)

   ============= ========== ========== ==========
   Type          ECO        Twice      Held
   ============= ========== ========== ==========
   XNOR2         7          14         18
   MUX2          6          12         12
   NAND2         5          10         12
   NOR2          7          14         18
   INV           4          8          12
   A22OI         1          2          6
   Flip-flop     3          6          6
   ============= ========== ========== ==========

The distance is bound by the grant path. From the grant registers the worst
setup slack is 1.06 ns (list 1) and 1.42 ns (list 0), and the ECO's own
paths have at least 1.97 ns, at the slow corner with sign-off parasitics
(routed base and ECO revision of run 10). Wire on Metal2 and Metal3 adds
about 0.175 fF/um, and a drive-1 NAND2 or NOR2 in a grant path loses about
12 ps for each fF of load at the slow corner, the next stage's slower input
included. The ECO taps ``read_en``, ``write_valid`` and ``needs_advance``
of each bank, so the gates that read them take the spares nearest to the
taps, and a tap's stub must stay under 40 fF (about 0.5 ns, less than half
the grant's slack), which is about 190 um of routed wire. The grant islands
stand within 60 um of the grant centre, where the taps are found. The ECO's
own chain of up to 13 gates gains at most about 1.6 ns between islands,
against 3.18 ns of slack at the ECO's flip-flops. Every ECO gate takes the
nearest free spare of its type, and the ECO stage fails if a routed path
misses setup or hold, or a tapped net exceeds the cells' fanout limit of 8.

Every gate input is tied low by a ``sg13g2_tielo`` of its island, at most
eight inputs a tie cell. The flip-flop's D is tied low and its RESET_B high,
by tie cells, so that using one later moves only metal. Its SCE joins the
``scan_en`` tree. The chains are stitched by location after the islands are
placed, with the spare flip-flops as links, so the six ``core_clk`` chains
stay balanced. Gates and tie cells are ``dont_touch``, so that repair
neither sizes nor removes them. The flip-flops are not, because the tree
builder must reach their clock pins.

From release 1.2 the spare flip-flops are clocked through 15 spare clock
gates (``spare_clock_GROUP_gate``), so that an unused spare draws no clock
power (section 8). The groups are the grant islands of each advance
region, the fabric islands, and the other islands by a division of the core
into 4 by 3 parts, 5 to 12 flip-flops a group. Beside each gate stand an
enable flip-flop whose D is tied low, a tie-low and a tie-high cell. The
enable flip-flop is clocked from an ungated leaf and drives the gate's
enable, which is 0 from the first clock edge on. A tie cell on the enable
would read to the timer as a stopped clock, and the spares and the scan
links behind them would go untimed (review case W1 in the design review).
Scan enable opens the gate, so the spares shift with their chains. A
metal-only change that takes a spare flip-flop moves the enable of its
group's gate to the tie-high cell, which clocks that group's spares from
then on.

Four fabric islands, two beside the AXI master and two beside the return
buffer's write side, put four spare flip-flops on ``fabric_clk`` behind their
own gate, so that a change on the fabric side can be made in metal as well.
They are links of the two ``fabric_clk`` chains.

The islands are placed after the first global placement and before scan
stitching (``flow/spares.tcl``), on legal sites, and fixed, so that the
second global placement and legalization place the logic around them. A
grant island joins its controller's region. The base has 119 islands (12
grant, 8 at the read engines, 9 at macro pin edges, 86 on the grid, of 113
grid points, and 4 on the fabric side), with 1,655 cells, and 60 cells of
the spare clock gates, 23,400 um2 in all, 0.53% of the core. Release 1.1 had
115 islands with 1,603 cells and 21,100 um2. The
table below gives the utilization of release 1.0 (run 10) and of the base
with spares (run 11), with and without the spares.

.. table:: Utilization with and without the spares

   ================== ============ ===================== ===================
   Stage              Release 1.0  Run 11, with spares   Run 11, without
   ================== ============ ===================== ===================
   Global placement   52.3%        52.8%                 52.3%
   Routed             54.0%        54.5%                 54.1%
   ================== ============ ===================== ===================

The planned utilization is 52% at RTL freeze (section 6.1), and release 1.0
placed at 52.3%. The floorplan check holds the placed design, before the
clock tree and repair, to 52.7% within 1.5 points: the spares' share of
about half a point above release 1.0, and about 67,000 um2 of cells, 6% of
the cell area, for a change of the netlist. A larger change asks for the
outline to be derived again. Repair and the clock tree add about two points
more by routing, which the range does not cover. The check also counts the
spares by type and island against this section, the fabric islands and
the spare clock gates with their enable flip-flops and tie cells, and the
reach of each grant island from its grant registers.

7 ECO revision
==============

7.1 Change
----------

The block is delivered in two revisions. The base revision is the design of
sections 1 to 6. The ECO revision changes one rule of the advance loop of
section 2.4. While a list's loader lags the demand column by two or more
columns and a read keeps one of its beats waiting, that list's read engine is
held for one cycle in four, and in the cycle after each hold the list's three
bank ports carry loader writes alone. In the base revision a loader write is
granted only in a cycle in which its bank has no read. The ECO revision is
built from the base RTL with the patches in ``eco/``, and everything not
named in this section is the same in both revisions.

The change raises throughput on streams with large motion or many small
partitions. In the base revision such a stretch keeps a list's banks reading
in most cycles, so the write buffers fill, the list's ring stops draining and
the read engine later waits for columns that are not yet loaded. The ECO
revision changes the pacing of the pixel port (interface specification,
section 9), which is why the base revision is kept unchanged.

7.2 Lag
-------

Each advance controller measures its loader's lag from the three registers
below. All three exist in the base revision.

.. table:: Registers of the lag

   ================ ====== ==================================================================
   Register         Width  Content
   ================ ====== ==================================================================
   ``window_valid`` 1      the list's window is started; cleared by core reset and by a
                           configuration packet, set by a window start
   ``demand``       7      the demand column of section 2.2, as registered at the last edge
   ``loaded_pair``  7      the lowest pair that any of the list's three banks is still
                           writing, registered one cycle after the banks' pair counters
   ================ ====== ==================================================================

The lag ``L`` is taken from these registers as they stand in the cycle:

    ``L = demand - 2 * loaded_pair + 1``

It counts the columns from the first column of pair ``loaded_pair`` up to
and including the demand column, which are the columns not yet written in
all three banks as the banks' pair counters stood one cycle before. The
read engine tests a partition's columns against the same register, so the
lag and the reads see the same columns as loaded. The lag condition holds in
a cycle when ``window_valid`` is set and ``L`` is 2 or more, which is the
compare ``demand > 2 * loaded_pair``. ``L`` takes each value as follows.

.. table:: Lag at and around the threshold

   ================================== =========== ===============
   Demand column                      L           Lag condition
   ================================== =========== ===============
   ``2 * loaded_pair - 1`` or less    0 or less   false
   ``2 * loaded_pair``                1           false
   ``2 * loaded_pair + 1``            2           true
   ``2 * loaded_pair + 2`` or more    3 or more   true
   ================================== =========== ===============

Columns are loaded in pairs, so ``L`` is 2 only while the demand column is
the odd column of pair ``loaded_pair``. With an even demand column the
condition first holds at ``L`` = 3.

When the last of the three banks writes the last beat of a pair in cycle
``f``, its pair counter moves at edge ``f`` and ``loaded_pair`` at edge
``f+1``. ``L`` therefore still counts that pair in cycle ``f+1`` and is 2
less from cycle ``f+2`` on. In cycle ``f+1`` the lag condition can hold with
one column or none left to write, and the phase counter and the hold follow
it there as in any other cycle. The rule is the registered one, so a
testbench model that predicts the cycles of the holds must take
``loaded_pair`` one cycle after the pair counters in the same way.

The lag condition starts to hold in one of two ways. A window start loads
``demand`` with the starting partition's demand column and ``loaded_pair``
with the window's first pair, so a window started at macroblock column 3 or
more, with the demand column inside the picture, starts with a lag of 8 or 9
columns. Within a window, ``demand`` moves right when a partition of the
window's slot and row with a further demand column is in classification, and
the condition holds from the cycle after that edge if ``L`` then reaches 2.
The condition stops holding from cycle ``f+2``, where ``f`` is the cycle in
which the last of the three banks writes the last beat of the pair that
holds column ``demand - 1``. It is false from the cycle after a
configuration packet is applied, and after a core reset, until the next
window start.

7.3 Phase counter and read hold
-------------------------------

Each advance controller adds the two registers below.

.. table:: Registers of the ECO revision

   ============== ====== ===== ================================================================
   Register       Width  Reset Content
   ============== ====== ===== ================================================================
   ``lag_phase``  2      0     cycles of the present lag, modulo 4
   ``read_hold``  1      0     the list's read engine registers no read in this cycle
   ============== ====== ===== ================================================================

At each rising edge of ``core_clk`` they are updated as follows.

* ``lag_phase`` is cleared when the lag condition did not hold in the cycle
  that ends, and is otherwise incremented modulo 4. In cycle ``k`` of an
  unbroken lag, counted from 0, it is therefore ``k`` modulo 4.
* ``read_hold`` is set when, in the cycle that ends, the lag condition held,
  ``lag_phase`` was 2, and a read kept a loader beat waiting. That is, for at
  least one bank ``read_en`` was set and the bank's write buffer held a beat
  of a pair inside the window (the bank's pair counter is not the pair beyond
  the window). It is cleared at every other edge.

In a cycle with ``read_hold`` set the read engine registers no read, as in
a cycle in which its aligner has no room, and it issues that read in a later
cycle by the base's rules. In the following cycle none of the list's banks
has a read, so the unchanged grant gives every bank whose write buffer holds
a beat to the loader. A beat of the pair beyond the window still needs the
release of section 2.4. The table below follows one hold, where cycle ``k``
is the cycle in which ``lag_phase`` is 2.

.. table:: Cycles of one hold

   ========= ============= ============= ==========================================================
   Cycle     ``lag_phase`` ``read_hold`` Reads and bank ports
   ========= ============= ============= ==========================================================
   ``k``     2             0             The read registered at edge ``k-1`` has its banks. An
                                         in-window beat waits on one of them, so the hold is set
                                         at edge ``k``.
   ``k+1``   3             1             The read registered at edge ``k`` has its banks. The read
                                         engine registers no read.
   ``k+2``   0             0             No bank has a read. Every bank whose write buffer holds a
                                         beat is granted to the loader.
   ========= ============= ============= ==========================================================

The read that a hold removes from cycle ``k+2`` would be chosen by the read
engine in cycle ``k+1``, after the hold is registered, so no register gives
its banks when the hold is decided. The hold is therefore decided on the read
of cycle ``k``, the latest one registered. A beat that this read keeps
waiting was refused its port in cycle ``k``. Every chroma read uses the
chroma bank and most luma reads use both luma banks, so within the luma or
the chroma rows of a partition the read of cycle ``k+1`` mostly takes the
same bank. The beat then waits through cycle ``k+1`` as well and is written
in cycle ``k+2``. Where the engine turns between luma and chroma rows, or
registers no read at edge ``k``, the base's grant writes the beat in cycle
``k+1``, and cycle ``k+2`` carries only the beats that have reached the
buffers since. A beat that waits only on a bank without a read sets no hold,
because the base's grant writes it in that cycle.

With an unbroken lag and a read keeping a beat waiting in every cycle, the
holds fall in cycles 3, 7, 11 and so on of the lag, and the loader has the
ports alone in cycles 4, 8, 12 and so on. Holds are at least four cycles
apart, so the read engine keeps at least three cycles in four. Two
assertions in each advance controller check that a hold leaves the list's
banks without a read in the next cycle and that holds are at least four
cycles apart.

The counter and the hold are core-domain registers and follow the events
below.

.. table:: Phase counter at resets and configuration

   ============================= =========================================================
   Event                         Effect
   ============================= =========================================================
   Core reset, alone or with     ``lag_phase`` and ``read_hold`` are cleared when
   the fabric reset              ``core_rst_n`` falls and stay clear until the core
                                 domain's reset synchronizer releases. ``window_valid``
                                 is clear after the reset, so both stay 0 until a window
                                 starts with a lag, and the counter then counts from 0.
   Fabric reset alone            No effect. The counter counts on while the lag holds.
                                 No beats arrive, so the write buffers empty and the holds
                                 stop once no beat of a pair inside the window waits.
   Configuration packet applied  ``window_valid`` is clear from the cycle after the packet
                                 is applied, so the counter is 0 from the second cycle
                                 after. The barrier of section 2.6 leaves no partition in
                                 the block, so no read keeps a beat waiting and no hold
                                 is set. Both stay 0 until the next window start.
   Window start for a new row    No effect on the counter, which counts on if the lag
                                 holds before and after the start. A window starts only
                                 with an empty in-flight table, so no read is held.
   ============================= =========================================================

The counter and the hold have no term for the configuration packet
(``window_flush``). The cleared ``window_valid`` ends the lag one cycle
after the packet, and in that cycle no read is left to keep a beat waiting,
so such a term would change no hold.

7.4 Place in the grant path
---------------------------

The ECO's logic sits in each advance controller beside the grant and reads
the grant's own inputs: the read enables (``read_en``), the write buffers'
valid flags (``write_valid``) and the compares with the pair beyond the
window (``needs_advance``). Its output reaches the grant through the read
engine. A hold removes the read that the engine would have registered for
cycle ``k+2`` of section 7.3, so in that cycle the grant's read-idle term
(``~read_en``) is true on every bank, and the grant gives each bank with a
waiting beat to the loader by its base rule. The change therefore enters the
grant where the base has its read-idle condition, as the architecture plans
it (Reference window fetch unit: architecture, section 10), but it is decided
one cycle ahead and applied at the read engine's wait condition, not as a
term of the grant itself. There are two reasons for this.

* A read's bank address and enable are registered one cycle before the SRAM
  access (section 3.5, edge ``t+5``), and its data are captured at a fixed
  latency. A grant term that gave the port to the loader in the access cycle
  would meet a read already registered, which would then need a replay in
  the aligner. The cycle model's variant that takes the port in the access
  cycle gives the collision as its counterexample (Window fetch unit:
  protocol models, section 6).
* The grant and the release decision resolve in one cycle (section 2.4) and
  drive the enables and addresses of three SRAMs. A term inside them would
  lengthen the paths from the controller's registers to the macro pins. The
  lag compare, the counter and the hold instead end at the controller's own
  registers, and the wire to the read engine starts at the hold register.

The grant of each bank, the overwrite check and the direct form of section
2.4 are unchanged, and the assertion that compares the two forms holds in
both revisions. The grant-and-advance path gains no gate. Its nets
``read_en``, ``write_valid`` and ``needs_advance`` of each bank gain one load
each.

7.5 Logic and timing
--------------------

The logic of each advance controller is an 8-bit magnitude compare of
``demand`` with twice ``loaded_pair``, the 2-bit counter with its clear, and
the hold register with its terms, which reuse ``needs_advance`` and
``read_en`` of section 7.4. The read engine gains one term in its wait
condition. The six new flip-flops join the ``core_clk`` scan chains.

The cell counts below are from synthesis at the slow corner on two threads.
The ECO's logic of one list, with the read engine's extra wait term, was cut
out of the patch at fd8d889 as a module of its own and synthesized alone.
The whole block was synthesized with the base's settings from the patched
tree of fd8d889 (``make eco_tree``) and from the base at 47d6186.

.. table:: Cells added by the ECO

   ======================================= ======== ======== ======
   Synthesis                               Base     ECO      Added
   ======================================= ======== ======== ======
   ECO logic of one list alone             0        31       31
   Whole block, flip-flops                 12,463   12,469   6
   Whole block, u_advance_l0               1,791    1,788    -3
   Whole block, u_advance_l1               1,791    1,801    10
   Whole block, all cells                  40,801   40,664   -137
   ======================================= ======== ======== ======

The logic of one list is 31 cells, three of them flip-flops, and 410 um2,
within the limit of 80 gates a controller, so the two lists add 62 cells. In
the whole block the timing repair places buffers differently in every unit
(7,086 buffers in the base, 6,816 in the ECO revision), so only the six
added flip-flops of that synthesis measure the change. The layout ECO adds
the logic to the routed base and counts its own cells.

7.6 Throughput
--------------

The sign-off command's bench runs of both revisions in run 22 (ee5e76c,
``make signoff`` on a fresh clone) give the figures below, with the return
buffer's round robin written as a case over its three turns, which every
simulator reads as written. ``make eco_bench`` and ``make eco_trace`` give
the same figures.

.. table:: Throughput and latency of both revisions

   ======================================= ======= ======= ==========
   Figure                                  Base    ECO     Limit
   ======================================= ======= ======= ==========
   Workload, cycles a macroblock           368.0   357.4   400
   B rows alone, cycles a macroblock       407.4   397.7   reported
   4x4 stretch, cycles a macroblock        430.1   430.5   reported
   Window-hit latency, cycles              11      11      12
   ======================================= ======= ======= ==========

The 4x4 stretch gains nothing from the change. A hold delays a row's reads
by at most one cycle, since a row takes at most two reads and holds are four
cycles apart, so a window hit presents its first beat at most one cycle
later than in the base and stays within the 12 cycles of section 3.5.

The testbench's reference model gives the data and tags of every beat, which
the ECO does not change, so it serves both revisions as it is.

7.7 Pixel-port traces
---------------------

The base revision's workload trace must equal the golden trace of the
workload cycle for cycle (``make trace_compare``). The ECO revision moves
transfers in time, so its workload trace is compared with the same golden
trace in order, tag and data only, and not cycle for cycle. The table below
gives that comparison for the workload run of run 22 (ee5e76c).
``make eco_trace`` repeats it for the workload and ``high_motion`` on both
revisions with ``scripts/trace_delta.py``, which also requires the ECO's
``high_motion`` figure to be below the base's. The base passes ``make
trace_compare`` in the same run.

.. table:: ECO workload trace against the golden trace

   ============================================ ==========================
   Figure                                       Value
   ============================================ ==========================
   Transfers, equal in order, tag and data      32,832 of 32,832
   Transfers in another cycle                   32,808
   First transfer in another cycle              the 11th, cycle 761
                                                instead of 760
   Largest shift, earlier                       3,835 cycles
   Largest shift, later                         41 cycles
   Last transfer                                cycle 128,666 instead of
                                                132,485
   ============================================ ==========================


7.8 Metal-only implementation
-----------------------------

From release 1.1 the ECO is made on the base's spare cells (section 6.4),
and the two revisions share every base layer. ``flow/eco_functional.tcl``
opens the base's routed database, takes for each gate of the change the
nearest unused spare of its type, and moves only connections: a spare's
inputs leave their tie net for the new logic, its output joins the new net,
and the read engine's wait gate drives a new net into the two spares of the
wait term. Gates of a controller take the spares of its own grant islands,
and the gates that read a grant net take the spares nearest to the tap.
The wait term takes the spares beside the wait gate, which the base keeps
fixed and out of repair for this reason. A tie cell whose loads are all
taken keeps its net, with no load on it.

Each of the three registers of a list takes a spare flip-flop of its
controller's grant islands. The flip-flop keeps its clock leaf, its scan
enable and its place in the chain, so its Q net feeds both the new logic
and the next link. Its RESET_B leaves the tie-high net for the nearest net
of the controller's own reset tree with a free load. Spares keep their
names, and the ECO stage writes which spare holds which RTL register, so
that the proofs pair them (``make eco_equivalence``).

The touched nets are routed again from nothing and detailed routing follows,
with no timing repair, since repair would add or resize cells. The stage
fails on any of the faults below.

* A cell added, removed, moved or resized, fill included
* A change to the supply nets' special wires
* A macro, pin, outline or clock-tree cell changed, or a scan chain of
  another length
* A touched net with more than eight loads
* A negative setup or hold slack at either corner with extracted wires

8 Power
=======

8.1 Budget
----------

From release 1.2 the sustained workload must draw at most 50 mW at 115 MHz,
as the sign-off measures it (typical corner, extracted wires, activity of
the workload run without cell delays), on the base and on the ECO revision.
Release 1.1 drew 58.3 mW on the base and 59.6 mW on the ECO revision (run
14). Run 15 reads the base's figure back from the sign-off's files, and the
table below gives the split that the plan starts from.

.. table:: Workload power of release 1.1 by kind (run 15)

   ================================ ========= ===============================================
   Kind                             Power     Main part
   ================================ ========= ===============================================
   Macros                           26.35 mW  return SRAMs 6.31 mW each, window banks 1.59 to 2.80 mW
   Flip-flops                       15.99 mW  1,987 clocked in most cycles, 9.28 mW
   Clock network                    10.14 mW  407 buffers ahead of the gates, 7.49 mW
   Combinational                    5.84 mW   repair buffers and delay cells, 4.04 mW
   Leakage                          0.02 mW
   ================================ ========= ===============================================

Every SRAM access of the workload is used: each bank read is taken by its
capture register, each return-buffer beat is written once and read once,
and each queue read reaches the head word. The macros' 26.4 mW is therefore
fixed by the traffic, and the 8.3 mW to recover on the base (9.6 mW on the
ECO revision) must come from the registers and the clock network. Note that
the sign-off treats a bank's enable duties as independent, while each
enabled bank cycle is exactly one read or one write; counted that way the
banks draw 2.1 mW more than the sign-off's figure (run 15, section 2). The
limit is judged on the sign-off's figure.

8.2 Measures
------------

The measures are listed in the order in which they land. Savings are the
expected ones from run 15 and, where a trial was made, the measured ones.

.. table:: Power measures of release 1.2

   === =========================================== ======== ============ ===========================
   No. Measure                                     Kind     Expected     Risk
   === =========================================== ======== ============ ===========================
   P1  Tree buffers sized by load                  flow     2.2 mW       insertion delay, skew
   P2  Spare flip-flops behind tied-off gates      flow     0.75 mW      metal-only ECO, scan
   P3  Clock gates for registers that rarely load  RTL      up to 6.7 mW enable timing, scan, ECO patch
   P4  Output registers loaded on a new beat       RTL      1.46 mW      output timing
   P5  Downsizing with slack after the tree        flow     under 1 mW   setup margin, hold
   P6  Write-buffer inputs held while shut         RTL      1.4 mW       cell count, setup
   === =========================================== ======== ============ ===========================

P1. The tree was built with ``sg13g2_buf_16`` throughout, which spends 73
fJ a toggle against 19 fJ for ``sg13g2_buf_4``, and 152 of them toggle in
every cycle ahead of the gates. The flow chose that cell for the gates of
list 0's chroma write buffer, each with 73 registers over about 750 by 560
um, whose branches came last with smaller cells. The tree builder now sizes
each cell by its load, and the result is accepted on the clock check's
limits of 2.7 ns of insertion delay and 0.6 ns of skew at both corners and
on the sign-off's port-register rule, since no repair can absorb either.
The slew aims stay at 150 ps within the tree and 140 ps at the registers:
a trial at 200 ps saved a further 0.15 mW on the estimate but brought the
registers' slew to 206 ps at the slow corner, near the 150 ps limit at the
typical corner.

P2. The spare flip-flops of section 6.4 are grouped behind 15 spare clock
gates, shut by an enable flip-flop whose D is tied low. A tie cell on the
enable would read to the timer as a stopped clock. Scan enable opens the
gates, so the spares keep their place in the chains and shift as before.
A metal-only change that takes a spare flip-flop moves its gate's enable to
the tie-high cell beside it, which opens the clock of that group only. Four
fabric islands put four spare flip-flops on ``fabric_clk`` behind their own
gate, so that a fabric-side change can be made in metal as well.

P3. About 1,470 registers carry an enable that synthesis builds as a
multiplexer, so they are clocked in every cycle though they rarely change.
Each large group gets a clock gate in the RTL whose enable is its load
condition, through the ``clock_gate`` wrapper with the unit's scan enable
as test enable, and keeps its register names, which the flow's and the
ECO's scripts look up (section 5.4 lists the groups). The enables come from
registers and shallow logic, since a gate's clock arrives up to 1 ns before
its registers' clocks. The gates of the advance controllers read the grant
and classification paths, which the metal-only ECO taps, so their enables
must keep 1.0 ns of setup slack at the slow corner, the grant path's
reserve for the ECO's taps (section 6.4), and the gate timing check fails
below it. The flow repairs these enables to 1.2 ns inside the period after
the tree, so that the routed wires do not take the reserve, and the
metal-only ECO stage removes that bound again before it times the change
(review case W8). Synchronizer stages and the registers that cross between the
clocks keep their plain clocks.

P4. The pixel output register was loaded whenever the output is free (97%
of the cycles), while a new beat is offered in 25% of them. Its gate now
opens only for a beat offered next, ``output_free & (skid_valid | take)``,
so a beat held in the skid buffer is still loaded. While the output is
free and no beat comes, ``pix_valid`` falls and ``pix_data`` holds, which
the interface leaves undefined (interface, section 4.4).

P5. After the tree, cells on paths with slack are sized down, keeping 0.3 ns
of setup margin for the routed wires, and hold is repaired again. The
advance controllers' cells are kept out of it, since the ECO's taps are
sized on the grant path's slack.

P6. The 1,168 flip-flops of the loaders' write buffers share each list's
beat bus, which carries a new beat in about half of the cycles, while each
entry loads in about one cycle of twenty. A toggle at a scan flip-flop's D
input costs about 20 fJ in the kit's Liberty, against 11 fJ for a clock
edge, because it moves the master latch while the clock is low. The
sign-off's power engine adds the two D-pin tables of ``sg13g2_sdfrbpq_1``,
one for the clock low and one with no condition, and so counts 40 fJ for a
toggle with the clock low. These entries drew 2.27 mW as signed off with
their clocks shut. Each entry's input is now ANDed with its own load
condition and sees the bus only in the cycle it loads. The measure saves
1.4 mW as the sign-off counts it, and about 0.8 mW with each D toggle
counted once. The 1,168 AND gates add about 2% to the cell count. Each load condition now drives 73 AND inputs beside its
clock gate, and the gate timing check still times every enable (worst
0.771 ns at the slow corner in run 20).

The base must lose 8.3 mW and the ECO revision 9.6 mW. The ECO revision
moves the same traffic in 2.9% less time, so its macros draw about 0.8 mW
more, and the measures save about the same on both. The expected savings
add up to about 7.6 mW with P3 at half its bound (review case W5), so each
step is measured by the sign-off's power check, and a second round of
register gates follows if the first leaves the ECO revision over 50 mW.

8.3 Checks
----------

Each step is judged at placement and after the tree by an estimate of the
workload power (``scripts/power_estimate.tcl``, with the pin activity of the
last sign-off run), and by the sign-off's power check on layouts that look
closed. The function must stay exactly as before: the workload's pixel-port
trace equals that of 03526b6 cycle for cycle, and coverage and the mutant
bar are kept. Every new clock gate is timed in both modes and shifts in
scan mode.

8.4 Results
-----------

The table below gives the workload power of each step as the sign-off's
power check measured it (runs 16, 17, 19, 20 and 22).

.. table:: Workload power by step

   =========================================== ========= =============
   Step                                        Base      ECO revision
   =========================================== ========= =============
   Release 1.1 (run 14)                        58.32 mW  59.63 mW
   P1, P2, P5: layout measures (run 16)        56.13 mW  not built
   P3, first round of register gates (run 17)  51.45 mW  not built
   P4, output register on a new beat (run 17)  49.40 mW  50.84 mW
   P3, second round of register gates (run 17) 48.97 mW  50.43 mW
   Tree without drive 1 and 2 buffers (run 19) 49.27 mW  50.73 mW
   P6, write-buffer inputs held (run 20)       47.87 mW  49.22 mW
   Four mends of run 22 (run 22)               47.83 mW  49.20 mW
   =========================================== ========= =============

Both revisions meet the goal, the base with 2.2 mW and the ECO revision with
0.8 mW to spare (run 22). The ECO revision moves the same traffic with the
same energy in 2.9% less time, so it draws about 1.4 mW more than its base.
Of the base's 47.8 mW, the SRAM traffic takes 26.3 mW, the clock network
6.8 mW and the flip-flops 9.0 mW. The sign-off's figure counts
the scan flip-flops' D-input energy twice while their clocks are low
(review case W11), and reads the banks' enable duties as independent
(section 8.1). Counted by state from the same activity, run 22 comes to
48.46 mW on the base and 49.87 mW on the ECO revision: the banks and the
queue add 2.13 and 2.22 mW, and the second count of the D inputs takes away
1.50 and 1.55 mW (``scripts/power_analysis.py``, run 22's record, section
6). The ECO revision then meets the goal by 0.13 mW. The step
of run 19 cost 0.3 mW, because the tree sized by load with all buffer sizes
brought the core clock's skew to 0.618 ns at the slow corner, over the
0.6 ns limit, once the second round of gates was in.
