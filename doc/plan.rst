..  ============================================================================
..  plan.rst : implementation plan, floorplan, clocking and budgets
..  ============================================================================

===================================
Woodbridge-TRS implementation plan
===================================

1 Design
========

Woodbridge-TRS is the triplet seeder of the Level-2 tracking trigger. It is
one flat block, ``woodbridge_trs``, in IHP SG13G2 at 125 MHz. The block bins
the inner-barrel pixel hits of an event into SRAM while the previous event is
seeded. It then takes the calorimeter windows of the event one at a time,
tests every pair of a layer-1 and a layer-2 hit inside the window, and
extrapolates each pair that passes the doublet cuts to the beamline and to
layer 3. A seed is sent for every layer-3 hit found in the predicted window.
What is seen at the ports and registers is given in the Woodbridge-TRS
interface specification.

The seeding core is on VDD_SEED, which the board removes between fills and in
calorimeter-only runs. A strip along the south edge stays on VDD_AON. It holds
the port stages, the AHB-Lite registers, the power controller, the reset
synchronizers and the isolation clamps.

Figures marked as estimates are planned values. Measured figures replace them
together with the run that measured them.

1.1 Units
---------

The RTL has one module per file. The table gives each unit with its power
domain, its function and its planned size at six lanes, which is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 38 12

   * - Unit
     - Module
     - Domain
     - Function
     - Cells (estimate)
   * - Port stages
     - ``trs_port_in``, ``trs_port_out``
     - AON, clk_core
     - skid registers at the pins, per-port event counts, ready and valid
       held low while the seeder is off or in reset
     - 2k
   * - Registers
     - ``trs_ahb_regs``
     - AON, hclk
     - AHB-Lite slave, configuration staging set, commands and status
     - 4k
   * - Power control
     - ``trs_pwr_ctrl``
     - AON, clk_core
     - ``iso_en``, ``seed_rst_n`` and the seed clock enable, drain and stop
       event
     - 0.3k
   * - Clamps
     - ``trs_iso_lo``, ``trs_iso_hi``
     - AON
     - one kit AND2 or OR2 cell for each seeder output
     - 0.1k
   * - Configuration shadow
     - ``trs_cfg_shadow``
     - SEED
     - four-phase receiver, pending and active configuration sets, loaded
       between events only
     - 1.5k
   * - Hit binner
     - ``trs_binner``
     - SEED
     - layer-1 and layer-2 counts and banks, write buffers, read and write
       arbitration, layer-3 write stream
     - 9k
   * - Window sequencer
     - ``trs_win_seq``
     - SEED
     - window queue, count and hit fetch, deal-out of inner hits, broadcast
       of second-layer hits
     - 4k
   * - Doublet lane
     - ``trs_lane``, LANES copies
     - SEED
     - pair test, beamline and layer-3 extrapolation, doublet FIFO,
       layer-3 requests, matcher, seed FIFO
     - 12k each
   * - Layer-3 crossbar
     - ``trs_l3_xbar``
     - SEED
     - layer-3 counts and slot allocation, write buffers, per-bank
       round-robin arbiter, address mux, return path, layer-3 banks
     - 5k
   * - Seed merger
     - ``trs_merger``
     - SEED
     - window-ordered merge of the lane seed FIFOs, trailer
     - 3k
   * - Memory BIST
     - ``trs_mbist``
     - SEED
     - March C- on all 16 macros through their BIST ports
     - 3k
   * - Wrappers
     - ``trs_sram_512x32``, ``trs_clock_gate``, ``trs_sync``
     - both
     - SRAM macro with registered read data, sg13g2_slgcp_1 clock gate,
       two-flop synchronizer
     -

Every unit on VDD_SEED sits inside one instance, ``u_seed`` of
``trs_seed_core``. The strip's units are instantiated directly in
``woodbridge_trs``. The shared units add up to about 32k cells and each lane
to about 12k, which gives 104k cells at six lanes and 68k at three lanes,
35% less (estimates). The lane count ``LANES`` is a package parameter from 3
to 8. Cells are counted at the first synthesis, and ``LANES`` is then set
within its range to come nearest to 100,000 cells.

The first synthesis corrected these figures (run record "First synthesis and
lane count"). A lane is 9,655 cells and the shared units about 58,000, most of
the difference being the layer-3 crossbar (17,816) and the binner (17,233),
which hold the 2,560 count flops and the write buffers. Four lanes give
92,604 cells, five 104,253 and six 116,107, so ``LANES`` is 5. The reference
event's target is then 6,240 cycles.

1.2 Doublet lane
----------------

A lane holds one inner hit and tests it against one broadcast second-layer hit
a cycle. Its pipeline has four stages, and none of them stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S1
     - dphi with wrap-around and dz
   * - S2
     - z0 = z1 - ((K0 dz) >>> 10) and the bend cut on dphi
   * - S3
     - luminous-region cut on z0, phi3 = phi2 + ((K1 dphi) >>> 10) and
       z3 = z2 + ((K2 dz) >>> 10)
   * - S4
     - window bounds and the range of layer-3 bins, push into the doublet
       FIFO (14 entries, 16 at seven and eight lanes) or hand-over to the
       next lane

The lane has three 13 by 12 multipliers, for K0 in S2 and for K1 and K2 in
S3. The arithmetic is given in section 4.1 of the
Woodbridge-TRS interface specification. The request generator takes the doublet at
the head of the FIFO, walks its layer-3 bins and every slot below each bin's
count, and issues one read a cycle when granted. The matcher tests each
returned hit against the doublet's window, whose context it reads from the
doublet's FIFO entry as the read returns (only the entry's tag travels beside
the read in a delay line), and pushes a seed tagged with its window into the
seed FIFO (8 entries). The entry is freed once its last read has returned.
The lanes form a ring: a doublet leaving S4 goes into the next lane's FIFO
instead of its own when that lane holds fewer doublets, has room and takes
no doublet of its own in that cycle, and a lane that holds two doublets more
than the next passes it, under the same rule, the newest doublet of its FIFO
whose walk has not begun (sections 2.4 and 5.2).

1.3 Seeding data flow
---------------------

An event passes through the block in the following steps.

#. The hit port stage in the strip hands each beat to the binner. The binner
   computes the bin of both hits, takes the next slot from its counts, and
   queues each layer-1 and layer-2 hit in the write buffer of its bank.
   Layer-3 hits go to the crossbar as a write stream of up to two hits a
   cycle, and the crossbar allocates their slots.
#. After ``hit_last`` the binner drains every write buffer of the event's
   half, including the crossbar's, and then marks the half ready.
#. The sequencer takes the event's windows from the window port stage. For
   each window it reads the counts of its bins, fetches its inner and
   second-layer hits, and runs rounds. A round deals one inner hit to each
   lane and then broadcasts the window's second-layer hits, one a cycle.
   After the last round it broadcasts an end-of-window mark. The deal runs
   on from window to window: a window's first round starts at the first lane
   that the last round of the window before left empty.
#. Each lane tests its pairs and queues the doublets, in its own FIFO or in
   the next lane's. The request generator reads the layer-3 bins of each
   doublet through the crossbar, and the matcher turns every matching hit
   into a seed.
#. The merger sends the seeds of the oldest open window from every lane in
   turn and moves on once every lane has passed that window's end-of-window
   mark. After the last window it sends the trailer and releases the half.

The next event is binned into the other half while this one is seeded.

2 Unit interfaces
=================

The units meet at the interfaces below. A signal described as registered
leaves a flop in its source unit. Widths that depend on the lane count are
given for ``LANES`` lanes.

2.1 Seed core boundary
----------------------

The seeder's ports are listed below. Every output passes a clamp in the strip
(section 9.2). The ready, valid and data outputs are seeder registers, and
``out_seed_ready`` reaches only register enables, so no combinational path
runs through the seeder from strip to strip.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``
     - in
     - gated clk_core, seed reset, scan controls of chains 0 to 15
   * - ``in_hit_valid``, ``in_hit_data[63:0]``, ``in_hit_last``,
       ``in_hit_ready``
     - in, out
     - hit beats from the port stage
   * - ``in_win_valid``, ``in_win_data[31:0]``, ``in_win_ready``
     - in, out
     - window words from the port stage
   * - ``out_seed_valid``, ``out_seed_data[63:0]``, ``out_seed_ready``
     - out, in
     - seed and trailer words to the output stage
   * - ``cfg_req``, ``cfg_data``, ``cfg_ack``
     - in, out
     - four-phase configuration transfer, ``cfg_data`` stable while
       ``cfg_req`` is high
   * - ``cfg_valid``
     - out
     - an active configuration is held
   * - ``cfg_lost``
     - out
     - neither a pending nor an active configuration is held
   * - ``first_event[15:0]``
     - in
     - number of the first event after the seed reset
   * - ``idle``
     - out
     - no event open and no hit or window held
   * - ``bist_start``, ``bist_busy``, ``bist_done``, ``bist_pass``,
       ``bist_fail[15:0]``
     - in, out
     - BIST start pulse and results
   * - ``scan_out[15:0]``
     - out
     - scan outputs, tied low in the RTL and stitched by the flow

2.2 Binner and sequencer
------------------------

The binner owns the layer-1 and layer-2 banks and their counts. The sequencer
reads them through the signals below, and every read returns exactly two
cycles after it is issued. The layer-2 signals repeat the layer-1 ones with
the prefix ``l2_``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Source
     - Function
   * - ``l1_rd_valid``, ``l1_rd_half``, ``l1_rd_bin[5:0]``,
       ``l1_rd_slot[3:0]``
     - sequencer
     - read of one slot, never to a busy bank
   * - ``l1_bank_busy[3:0]``
     - binner, registered
     - bank taken by a buffered write in this cycle
   * - ``l1_rd_data[31:0]``, ``l1_rd_data_valid``
     - binner
     - read data, two cycles after the read
   * - ``l1_cnt_half``, ``l1_cnt_bin[5:0]``, ``l1_cnt[4:0]``
     - both
     - count of one bin, read combinationally from the count flops
   * - ``half_ready[1:0]``
     - binner
     - the half holds a fully binned event, with every write drained
   * - ``event_done``, ``event_done_half``
     - merger
     - the trailer has been handed to the output, the half is released
   * - ``drop_count0[15:0]``, ``drop_count1[15:0]``
     - binner
     - hits dropped for a full bin in each half, saturating

2.3 Layer-3 write stream
------------------------

The crossbar owns the layer-3 banks and counts. The binner sends it the
layer-3 hits with the signals below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Source
     - Function
   * - ``l3w_valid[1:0]``, ``l3w_hit[1:0]``, ``l3w_half``
     - binner
     - up to two layer-3 hits a cycle
   * - ``l3w_ready``
     - crossbar, registered
     - both hits may be sent in this cycle
   * - ``l3_drop[1:0]``
     - crossbar
     - a hit was dropped for a full bin
   * - ``l3w_idle``
     - crossbar
     - no layer-3 write pending or buffered
   * - ``l3_clear``, ``l3_clear_half``
     - binner
     - clear the layer-3 counts of a released half

2.4 Broadcast to the lanes
--------------------------

The sequencer drives the lanes with the registered bus below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Source
     - Function
   * - ``bc_valid``, ``bc_hit[31:0]``, ``bc_addr[9:0]``, ``bc_half``
     - sequencer
     - second-layer hit with its address
   * - ``bc_first``
     - sequencer
     - first hit of a round, the lanes move their staged inner hit to current
   * - ``bc_eow``, ``bc_last``
     - sequencer
     - end of window without a hit, last window of the event
   * - ``deal_valid[LANES-1:0]``, ``deal_present``, ``deal_hit[31:0]``,
       ``deal_addr[9:0]``
     - sequencer
     - inner hit for the staged register of each selected lane, or none
   * - ``lane_stall[LANES-1:0]``
     - lanes, registered
     - a stall in cycle t keeps the bus empty in cycle t + 1

Every lane is dealt exactly once a round, between the previous ``bc_first``
and the round's own. A window with no inner or no second-layer hits has only
its ``bc_eow``. Each lane raises its stall early enough that no doublet or
mark is lost, since its pipeline never stalls. It counts its FIFO entries,
the items in S3, the items in S1 and S2 that have passed that stage's cut,
and the two items that can still reach S1 after the decision, and stalls
when they would fill the FIFO.

Each lane also meets the next lane of the ring (lane LANES - 1 meets lane
0) through the hand-over port below. A doublet handed over is pushed into
the next lane's FIFO in the cycle in which it leaves S4, in place of that
lane's own push, which is empty in that cycle by the rule. Every lane's S4
holds the same broadcast word, so the doublet joins the next lane's FIFO
before that lane's end-of-window mark of its window, and its seeds leave in
their window.

A lane that does not hand over a doublet from S4 in a cycle, and holds at
least two doublets more than lane i + 1, passes lane i + 1 under the same
rule the doublet at the tail of its FIFO, the newest whose walk has not
begun, unless that entry is an end-of-window mark. It reads the entry
through a second read port, and an item that it takes in the same cycle
goes into the entry so freed. Every lane pushes each end-of-window mark in
the same cycle, so a doublet at the tail of a FIFO belongs to the window
that every lane is still taking, and it too joins the FIFO of lane i + 1
before that lane's mark of its window. Doublets so move on round the ring,
one a lane a cycle, while the broadcast runs and while it stands.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Source
     - Function
   * - ``hand_valid``, ``hand_walk``, ``hand_context``
     - lane i
     - doublet for the FIFO of lane i + 1, from S4 or from the tail of the
       FIFO of lane i, with its walk and its context
   * - ``s3_busy``
     - lane i + 1, registered
     - lane i + 1 pushes an item of its own in this cycle
   * - ``lane_room``
     - lane i + 1, registered
     - the load of lane i + 1, counted as for its stall, left five places or
       more in the cycle before
   * - ``lane_level``
     - lane i + 1, registered
     - doublets held in the FIFO of lane i + 1

A lane hands a doublet from S4 over when lane i + 1 does not push in the
cycle, has room, and holds fewer doublets than it, and the tail of its FIFO
when lane i + 1 holds at least two fewer. Since a lane takes at most one
doublet a cycle, its own or a handed one, and a handed one needs five
places, the stall count above is meant to leave room for every item in
flight. The assertion ``a_doublet_room`` checks it in every run of the
testbench, and no proof covers it.

2.5 Layer-3 reads
-----------------

Each lane reads layer 3 through the crossbar with the signals below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Source
     - Function
   * - ``l3_req_valid``, ``l3_req_bank[2:0]``, ``l3_req_addr[8:0]``
     - lane
     - read request, address ``{half, bin[6:0], slot[3]}``
   * - ``l3_grant``
     - crossbar
     - grant in the request's own cycle c0
   * - ``l3_ret_valid``, ``l3_ret_data[31:0]``
     - crossbar, registered
     - returned hit in cycle c0 + 3, registered by the lane
   * - ``l3c_half``, ``l3c_bin[6:0]``, ``l3c_count[4:0]``
     - both
     - count of one layer-3 bin, read combinationally

2.6 Seed FIFOs
--------------

The merger pops the lanes' seed FIFOs through the signals below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Source
     - Function
   * - ``sf_valid``, ``sf_data[63:0]``
     - lane
     - head of the seed FIFO, a seed word with bit 63 low
   * - ``sf_mark``, ``sf_last``
     - lane
     - the head is an end-of-window mark, of the last window of the event
   * - ``sf_pop``
     - merger
     - remove the head

2.7 Configuration and BIST
--------------------------

The shadow synchronizes ``cfg_req`` with ``trs_sync``, captures ``cfg_data``
into a pending set on its rising edge and raises ``cfg_ack``. The pending set
becomes the active set, which drives the lanes, only while the sequencer
reports no open event, and the sequencer starts no event while a set is
pending. The BIST engine drives one bus to all 16 wrappers (enable, memory
enable, write, read, nine address bits and one data bit, which is broadcast as
an all-zeros or all-ones word). Each bank returns two pass flags, computed next
to it from its registered read data. ``bist_fail`` holds bits 0 to 3 for the
layer-1 banks, 4 to 7 for the layer-2 banks and 8 to 15 for the layer-3
banks.

3 Memories
==========

3.1 Banks and halves
--------------------

The block uses sixteen RM_IHPSG13_1P_512x32_c2_bm_bist single-port macros,
each behind ``trs_sram_512x32``. Layers 1 and 2 have four banks each and
layer 3 has eight. Address bit 8 selects the half. Event k, counted from the
seed reset, is written into half k mod 2 and seeded from it, so the next
event is binned while the current one is seeded. ``A_DLY`` is tied high and
the bit masks are all ones.

3.2 Bins, striping and addresses
--------------------------------

A bin holds 16 slots, and the slots of a bin are striped across its layer's
banks, so the reads of one window, which fall in a few bins, are spread over
every bank. The bin numbers are given in section 3.2 of the Woodbridge-TRS
interface specification. The mapping is given below.

====== ===== ==== ================== ========================= ===============
Layer  Banks Bins Bank of slot s     Row in the bank           Hits a half
====== ===== ==== ================== ========================= ===============
1, 2   4     64   (bin + s) mod 4    {half, bin[5:0], s[3:2]}  1024 each
3      8     128  (bin + s) mod 8    {half, bin[6:0], s[3]}    2048
====== ===== ==== ================== ========================= ===============

Counts are 5-bit flops, two sets for each layer, one for each half. Layers 1
and 2 have 640 flops each in the binner and layer 3 has 1,280 in the crossbar,
2,560 flops in all. The crossbar keeps the layer-3 counts in the lane band, so
the lanes read them locally. A hit for a full bin is dropped, counted in its
half and reported in the event's trailer.

3.3 Read and write arbitration
------------------------------

Reads have priority at every bank. The sequencer reads layers 1 and 2 and the
crossbar reads layer 3. Writes wait in a four-entry buffer for each bank. A
full buffer takes the next cycle from the reads, so neither side starves, and
the bank is reported busy for that cycle. The binner accepts a beat only when
the half to be written has been released and every buffer that the beat needs
has room.

A half is handed to the readers only after the binner has taken ``hit_last``
and every write buffer of that half has drained, the crossbar's included.
From ``hit_last`` on, the writes of that half take priority over reads, so the
handover does not wait for gaps in the reads of the other half. A half is
released for writing when the merger has sent its trailer. Since every
end-of-window mark follows the reads of its window through the return path
(section 4.2), every layer-3 read of the event has returned by then. A read
and a buffered write of one bank always fall in different halves and never
conflict.

3.4 Read latency
----------------

A read is issued in cycle c0 and its data are valid in the wrapper's
register in c0 + 2. The address, enables and data drive the macro pins
directly in c0, and the macro samples them at the end of c0. At the slow
corner the data arrive 6.45 ns after the macro clock, 6.77 ns with derate,
which leaves too little of the cycle for any mux or wire. Every ``A_DOUT`` bit
is therefore registered next to its macro with no logic in between, and c1
belongs to the macro alone. The inputs need up to 0.85 ns of hold at slow, so
the macro clock pins are planned about 0.3 ns early (section 7) and the input
paths get hold buffers.

4 Layer-3 loop
==============

4.1 Four-cycle plan
-------------------

Arbitration takes one cycle, and a granted read returns its hit to the lane
exactly four cycles later, for every bank and every lane. The cycle plan is
below.

===== ============================================================================
Cycle Work
===== ============================================================================
c0    per-bank round-robin grant among the lanes, bank address mux, macro inputs
c1    macro read, data registered next to the macro
c2    return select by lane tag, registered in the lane band's retiming stage
c3    wire to the lane, registered in the lane
===== ============================================================================

The hit is in the lane's register in c4. Every return passes the retiming
stage, the nearest bank included, so that no two hits reach a lane in one
cycle and a lane can count its reads in flight by a fixed delay. A bank whose
write buffer is full takes the cycle for the write, and the arbiter grants no
read to it in that cycle.

The grant goes back to the requesting lane within c0, so the path from a
lane's request register to the bank's arbiter and back to the lane's issue
logic is the longest of c0. Its wire is budgeted at 2.5 mm each way
(section 12.3).

4.2 Seed FIFO credit
--------------------

A return cannot be stalled, so a lane issues only while its seed FIFO has
more free entries than it has reads in flight. The end-of-window mark counts
as a read. When the lane has issued the last read of a window, the mark takes
one issue slot and one credit, makes no bank request, and passes a local delay
line of the return latency. It thus reaches the matcher in order behind the
reads of its window and can never find the seed FIFO full.

4.3 Merger
----------

The merger serves the oldest open window. It takes that window's seeds from
the heads of the lane FIFOs in round-robin order, pops each lane's mark, and
then leaves that lane until every lane has popped its mark of the window.
Seeds of a later window wait in their FIFO. Seeds therefore leave in window
order, and their order within a window is free. After the marks of the last
window it sends the trailer, whose event number is ``first_event`` plus the
events since the seed reset, and pulses ``event_done``.

5 Reference event and throughput
================================

5.1 Reference event
-------------------

The reference event, on which the throughput requirement of section 4.5 of the
Woodbridge-TRS interface specification is judged, is defined below.

* It has 40 windows, each with 16 inner and 32 second-layer hits, which gives
  512 pairs a window and 20,480 an event.
* One pair in eight passes the doublet cuts, so a window gives 64 doublets.
* Each predicted window holds on average one layer-3 hit, so a window gives
  64 seeds and the event 2,560 seeds and one trailer.
* The layer-3 bins that a predicted window overlaps hold about six hits in
  all, so a window needs about 384 layer-3 reads and the event about 15,360.

The testbench's workload run plays four reference events back to back, each
with different content of the same statistics. Over their 160 windows the
reference model counts 64.4 seeds and 375.9 layer-3 reads a window.

5.2 Bounds
----------

Event time is the largest of four bounds, plus fill and stalls. They are
listed below.

* Rounds take ceil(16 / LANES) x 32 cycles for each of the 40 windows.
* The busiest lane issues one layer-3 read a cycle.
* The busiest layer-3 bank performs one read a cycle.
* The seed port sends one word a cycle, seeds and trailer.

The reference model computes the bounds from the four events of the
testbench's reference case (``python3 model/trs_model.py bounds``), and the
table gives the largest of the four events against the requirement of
31,200 / LANES cycles. These figures are computed from the event content and
are not measured on the RTL. The deal runs on from window to window, so the
model puts the i-th inner hit of an event on lane i mod LANES. The lane
figures leave out the 40 end-of-window marks, which take one issue slot each.

.. list-table::
   :header-rows: 1

   * - LANES
     - Rounds
     - Busiest lane
     - Mean lane
     - Busiest bank
     - Output words
     - Bound
     - Requirement
     - Margin
   * - 3
     - 7,680
     - 5,255
     - 5,203
     - 2,136
     - 2,671
     - 7,680
     - 10,400
     - 2,720
   * - 4
     - 5,120
     - 4,145
     - 3,902
     - 2,136
     - 2,671
     - 5,120
     - 7,800
     - 2,680
   * - 5
     - 5,120
     - 3,193
     - 3,122
     - 2,136
     - 2,671
     - 5,120
     - 6,240
     - 1,120
   * - 6
     - 3,840
     - 2,692
     - 2,602
     - 2,136
     - 2,671
     - 3,840
     - 5,200
     - 1,360
   * - 7
     - 3,840
     - 2,362
     - 2,230
     - 2,136
     - 2,671
     - 3,840
     - 4,457
     - 617
   * - 8
     - 2,560
     - 2,141
     - 1,951
     - 2,136
     - 2,671
     - 2,671
     - 3,900
     - 1,229

The rounds bound sets event time from three to seven lanes, and the output
words set it at eight. Seven lanes leave the least margin, 617 cycles or
about 15 a window for fill and stalls. The next window's bins and first
inner hits are fetched during the last round of a window, so rounds follow
without a gap while every lane has room for the next doublet. Because the
seed port carries one word a cycle, an event of more than about 3,900 seeds
would miss the requirement at eight lanes. The layer-3 writes of the next
event take a read cycle from a bank only when its write buffer is full, and
the hit port needs at most 653 beats for a reference event, far below every
bound.

A lane that cannot take another doublet stops the broadcast to every lane
(section 2.4). The doublets of one inner hit reach its lane within a few
cycles when they come from one track, and each holds its FIFO entry until
its last layer-3 read has returned, about six reads later: eight doublets
are some 48 read cycles of work in a round of 32 cycles, and sixteen some
96. The next round can deal the same lane another such hit. Four measures
keep the stall short. The FIFO holds 14 doublets (16 at seven and eight
lanes). A lane counts an item in S1 or S2 against the room only once it has
passed that stage's cut, so the broadcast stops only when the FIFO is full
in fact. The lanes pass doublets on round the ring (section 2.4): a doublet
leaving S4 goes into the next lane's FIFO when that lane holds fewer
doublets and has room, and a lane that holds two more than the next passes
it the tail of its FIFO, one doublet a cycle, also while the broadcast
stands. The work of one inner hit so spreads over every lane that has room
rather than filling one FIFO. The deal runs on from window to window, so
the extra inner hit of a window's short last round falls on each lane in
turn. The busiest-lane bound above counts each lane's reads before any
hand-over.

The table below gives the longest trailer interval of the testbench's
workload run on the RTL at each lane count (``make rev5_lanes``, run R38).
The run plays the reference case; the track case, whose six events have the
reference statistics with the doublets of each inner hit taken from one
track; the half-track case, six such events whose doublets sit on half the
inner hits, eight on each; and the quarter-track case, six such events
whose doublets sit on a quarter of the inner hits, sixteen on each (test
cases of the Woodbridge-TRS interface specification, section 4.5).

.. list-table::
   :header-rows: 1

   * - LANES
     - Rounds
     - Reference case
     - Track case
     - Half-track case
     - Quarter-track case
     - Requirement
     - Margin
   * - 3
     - 7,680
     - 7,731
     - 7,730
     - 7,791
     - 8,268
     - 10,400
     - 2,132
   * - 4
     - 5,120
     - 5,173
     - 5,240
     - 5,378
     - 5,877
     - 7,800
     - 1,923
   * - 5
     - 5,120
     - 5,174
     - 5,164
     - 5,233
     - 5,422
     - 6,240
     - 818
   * - 6
     - 3,840
     - 3,901
     - 3,958
     - 4,090
     - 4,402
     - 5,200
     - 798
   * - 7
     - 3,840
     - 3,906
     - 3,902
     - 3,920
     - 4,125
     - 4,457
     - 332
   * - 8
     - 2,560
     - 3,105
     - 3,300
     - 3,611
     - 3,821
     - 3,900
     - 79

The quarter-track case sets the event time at every lane count. From three
to seven lanes it takes at most 757 cycles more than the rounds; at eight
lanes, where the layer-3 banks are busiest and the rounds are shortest, it
takes 1,261 more and leaves 79 cycles, 2.0% of the requirement. The figures
hold for the content of these cases. In run R38, eight other draws of the
quarter-track case took up to 5,590 cycles at five lanes, 4,444 at six,
4,254 at seven and 3,814 at eight, and seven other draws of the half-track
case up to 5,250, 4,325, 4,056 and 3,709. Four draws of six events whose
doublets sit on two inner hits a window, 32 on each, with 360 to 400
layer-3 reads a window, took up to 5,821, 4,791, 4,386 and 3,733 cycles.
Event time still depends on content: a lane whose S4 gives a doublet in
most cycles while the next lane is as full can still fill its FIFO and stop
the broadcast.

6 Clocks and modes
==================

The design has two asynchronous clocks and three sign-off modes. The mode and
clock names below are used as written in the constraints and the sign-off
configuration.

======= ========= ======== ======================= ========== ==========================================
Mode    clk_core  hclk     Setup uncertainty       Hold       State
======= ========= ======== ======================= ========== ==========================================
func    8.0 ns    20.0 ns  0.24 ns, 0.60 ns        0.05 ns    seeder on, clamps open
off     8.0 ns    20.0 ns  0.24 ns, 0.60 ns        0.05 ns    clamps set, seed reset held, seed clock
                                                              stopped, always-on logic timed alone
shift   50.0 ns   50.0 ns  1.50 ns                 0.05 ns    ``scan_en`` and ``scan_mode`` high
======= ========= ======== ======================= ========== ==========================================

Setup uncertainty is 3% of each period. Timing is closed at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold also at the fast corner. In ``off`` the
clamps' data arcs are disabled, so that no path from VDD_SEED reaches an
always-on register, and the seed reset and the closed seed clock gate are
held by case analysis. In ``shift`` every port has a budget of 20 ns
each way.

7 Clock structure
=================

clk_core enters at the centre of the south edge. Its tree in the strip
drives the strip's registers and the seed clock gate, which also sits in the
strip under the centre of the front band. The seeder's tree starts at the
seed clock gate and reaches every register, clock gate and macro of the
seeder. hclk stays inside the strip. Release 1.0 built its own trunk up the
centre of the front band to the lane band and hung the seeder's clock gates
on two feeders. Release 1.1 lets the tree builder take both clocks from
their ports, because it builds a tree below every clock gate at any depth
and balances each gated branch, with the delay of its gate and its own
tree, against the free registers beside it.

The SRAM clock pins hang on the register tree rather than on a tree of their
own. They are balanced to arrive about 0.3 ns before the clock pins of the
registers, which leaves room for the macro read (section 12.2) and for the hold
of the macro inputs. Each lane, the BIST engine and each of the binner's count
sets has its own clock gate behind ``trs_clock_gate``. Every clock gate takes
``scan_en`` on its test enable, and the seed clock gate is held open while
``scan_mode`` is high.

A lane's clock gate is open in every cycle in which the lane holds work (an
entry in its pipeline, doublet FIFO, walker or seed FIFO, or a read in
flight) and in every cycle in which a deal, a broadcast hit, an
end-of-window mark or a doublet handed over by the lane before reaches it, so
the first entry is taken at the edge that ends the cycle of its arrival. A lane is idle once the merger has taken every
end-of-window mark sent to it and nothing has been dealt or broadcast to it
since the last of them arrived. Its gate is closed from the second cycle of
idleness at the latest, so an idle lane receives no clock edge. While the seed
reset is asserted every lane gate is open, so that the lane flops see the seed
clock during reset as they would without the gate.

Register banks that hold their value in most cycles have a clock gate for
each entry or group, written in the RTL behind ``trs_clock_gate``. Such a
register loads its input at every edge of its gated clock, so its enable
becomes the gate's enable and the hold multiplexer disappears. The table
below lists the gates. Duty is the share of cycles with the enable high in
the power run of release 1.0 (R18, measured from the registers' hold terms
in its activity, section 13.3).

=============================== ====== ============ ===================================== ================
Bank                            Gates  Flops each   Enable                                Duty (R18)
=============================== ====== ============ ===================================== ================
Lane doublet entry (walk and    70     95           push to the entry, or seed reset      0.8%
context)
Lane seed entry                 40     65           push to the entry, or seed reset      0.8%
Layer-3 bin counts, 8 bins of   32     40           clear of the half, or a kept hit to   0.3%
one half                                            a bin of the group
Layer-3 bank write entry        32     34           push to the entry                     2.4%
Binner bank write entry         32     40           push of either hit to the entry       2.1%
=============================== ====== ============ ===================================== ================

The gate counts are those of five lanes with the 14 doublet entries a
lane of revisions 4 and 5, and the duty is release 1.0's, with 8. The lane's entry
gates are clocked by the lane's own gated clock, so they sit one level
deeper than the lane gate. Like the lane gate they are open while
the seed reset is asserted, and they are closed whenever the lane is empty,
since an empty lane pushes nothing. Every gate takes ``scan_en`` on its test
enable, so that in shift every chain sees every edge of its clock. The gates
stay in the seeder, because no bank of the strip holds enough flops to pay
for one.

The kit limits fanout to 8, and the limit holds on clock nets too. About
17,500 flops and 16 macros on the seed clock need at least five buffer
levels below the gate, since 8^5 is 32,768, and the strip's roughly 1,300
clk_core flops need four. The planned insertion delay is about 2 ns at slow
(estimate). Tree and leaf buffers are sized for eight loads and the 150 ps
clock slew limit with margin at the slow corner, not for speed, so the
largest buffer (sg13g2_buf_16) is used only at the root of each tree. A clock or repair buffer joins the strip only when its signal
comes from the strip and reaches a strip cell or a port. Every other new
cell stays in the seeder, so that a crossing from the seeder still meets its
clamp in the strip first, and the clamps are do-not-touch for repair. A
script checks the domains after every stage that adds cells.

8 Resets
========

``rst_core_n`` and ``hresetn`` are asserted asynchronously and released
through two-flop synchronizers (``trs_sync``) in their own clock domain in
the strip. The seed reset ``seed_rst_n`` is driven by the power controller,
which also carries the soft reset. It is asserted asynchronously and released
on clk_core, and it is the ``rst_n`` of every unit in the seeder. While
``scan_mode`` is high each synchronized reset and ``seed_rst_n`` take their
reset pin through a bypass mux, so that no shifting flop can reset a chain.
What each reset clears, its minimum length and the behaviour of the ports
during reset are given in section 7 of the Woodbridge-TRS interface
specification.

9 Power domains and isolation
=============================

9.1 Domains
-----------

The always-on strip is a voltage area along the south edge on VDD_AON.
Everything else, the SRAMs included, is on VDD_SEED. Both supplies are 1.2 V
with a shared VSS. There is no power switch on the die, since the board
removes VDD_SEED. The UPF describes both domains, the three supply nets, the
two power states (both on, and VDD_SEED off) and the isolation. The seed
domain holds the instance ``u_seed``, and the clamps, which are kit cells in
the RTL, are named in the UPF as the isolation of its outputs, with
``iso_en`` from ``trs_pwr_ctrl`` as the isolation signal and VDD_AON as the
isolation supply. Signals from the strip into the seeder (clock, resets,
configuration, scan controls) need no clamp.

9.2 Clamps
----------

Every signal from VDD_SEED into the strip passes exactly one clamp placed in
the strip. Valid and ready signals clamp low, so the strip sees no transfer
from a seeder that is off. The clamps are listed below by signal group.

.. list-table::
   :header-rows: 1
   :widths: 50 20 15 15

   * - Signal group
     - Clamp
     - Value
     - Count
   * - ``in_hit_ready``, ``in_win_ready``
     - AND2
     - 0
     - 2
   * - ``out_seed_valid``, ``out_seed_data[63:0]``
     - AND2
     - 0
     - 65
   * - ``cfg_ack``, ``cfg_valid``
     - AND2
     - 0
     - 2
   * - ``cfg_lost``
     - OR2
     - 1
     - 1
   * - ``idle``
     - OR2
     - 1
     - 1
   * - ``bist_busy``, ``bist_done``, ``bist_pass``, ``bist_fail[15:0]``
     - AND2
     - 0
     - 19
   * - ``scan_out[15:0]`` of the seed chains
     - AND2
     - 0
     - 16
   * - Total
     -
     -
     - 106

``cfg_lost`` clamps high so that the register side sends its staging set
again after power-up, and ``idle`` clamps high so that the power controller
sees an empty seeder while it is off.

9.3 Power-down sequencing
-------------------------

The commands, states and port behaviour are given in section 6 of the
Woodbridge-TRS interface specification. The strip counts begun and completed
events on each input port. An orderly power-down closes each port once it has
completed the stop event, waits until the stop event's trailer has left and
both port stages are empty, and then, in this order, sets ``iso_en``, asserts
``seed_rst_n`` and closes the seed clock gate. A forced power-down or a soft
reset empties the port stages at once and takes the same three steps. Power-up
reverses them. The clock gate opens, the seed reset is held for 16 clk_core
cycles with the clock running and then released, and ``iso_en`` is released
last, once the seeder's registered outputs hold their reset values. The
seeder then requests its configuration.

10 Scan and memory test
=======================

Every flop is replaced by a scan flop (sg13g2_sdfrbpq_1) after the floorplan,
and the chains are stitched by location after global placement. A chain holds
one clock and one power domain. Chains 0 to 15 are on clk_core in the seeder,
chain 16 is on clk_core in the strip and chain 17 on hclk. A chain never ends on
the first stage of a synchronizer. The seed chains' outputs pass clamps like
other seeder outputs, and every ``scan_out`` is gated by ``scan_mode``, so it is
constant in ``func`` and ``off``.

Every register clock gate is open while ``scan_en`` is high, so each chain
shifts on every edge of its clock. In capture (``scan_en`` low with
``scan_mode`` high) each gate follows its own enable, so a gated entry keeps
its shifted value unless the pattern sets that enable, and a lane entry also
needs the lane gate open. The test enable pins are held constant by case
analysis in every mode, so a change of ``scan_en`` at them is not timed.

The BIST engine runs March C- on all 16 macros in parallel through their BIST
ports, on the seed clock. It is started and read through the registers
(section 9 of the Woodbridge-TRS interface specification).

11 Floorplan
============

11.1 Outline
------------

The outline is sized from the placed area after scan insertion, clock tree
and repair, not from synthesis. Release 1.0 fixed it at RTL freeze from the
area measured in run R13. Release 1.1's register clock gates removed the
hold multiplexers of 10,048 flops, so its outline was sized again from the
area of its first routed trial (run R22), as given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.0
     - Release 1.1
   * - Standard cells from synthesis
     - 1.69 mm2 (103,964 cells)
     - 1.53 mm2 (84,425 cells)
   * - Standard cells after scan, clock tree and repair
     - 2.17 mm2 (run R13)
     - 2.05 mm2 (run R22)
   * - 16 macros of 416.64 by 191.34 um
     - 1.28 mm2
     - 1.28 mm2
   * - Placed area
     - 3.45 mm2
     - 3.31 mm2
   * - Core at 62% utilization
     - 5.56 mm2
     - 5.34 mm2

At 1.6 to 1 with the long edge south, release 1.1's core measures 2924.16
by 1825.74 um, which is 6092 sites of 0.48 um by 483 rows of 3.78 um. The
die adds 16 sites at the west and east edges and two rows at the south and
north edges, so the core's corner stays on the site and track grids, and
measures 2939.52 by 1840.86 um. Release 1.0's die measured 3001.44 by
1878.66 um.

11.2 Bands
----------

The core is arranged in bands from south to north. The layer-1 and layer-2
banks stand in columns at the west and east edges, beside the front band and
the lower part of the lane band. The bands of release 1.1's core are given
below, in um from its south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Region
     - Extent (um)
     - Contents
   * - Always-on strip
     - full width, y 0 to 83.16
     - port stages, clamps, AHB registers, power control, reset
       synchronizers, clock root and seed clock gate
   * - Layer-1 column
     - x 0 to 416.64, y 83.16 to 1088.52
     - four banks as two facing pairs, channels opening east
   * - Layer-2 column
     - x 2507.52 to 2924.16, y 83.16 to 1088.52
     - four banks as two facing pairs, channels opening west
   * - Front band
     - between the columns, y 83.16 to 442.26
     - binner, sequencer, configuration shadow, BIST
   * - Layer-3 south row
     - x 538.56 to 2385.12, y 442.26 to 633.60
     - banks 0 to 3, pins facing north
   * - Lane band
     - full width above the columns, y 633.60 to 1634.40
     - lanes side by side, crossbar with its arbiters, counts and retiming
       stage, layer-3 bank logic along both rows, merger
   * - Layer-3 north row
     - x 538.56 to 2385.12, y 1634.40 to 1825.74
     - banks 4 to 7, pins facing south

The front band and the lane band include the 20 um halos of the layer-3 rows.
The placed cells of each band came to about 54% of the front band, 64% of the
lane band and 61% of the strip at release 1.0 (estimates). A column is
1005.36 um high, made of four macros of 191.34 um, two channels of 80 um,
40 um between the pairs and a 20 um halo at each end. Release 1.0's core was
61.92 um wider and 37.80 um taller, with the same bands.

11.3 Macros
-----------

Every macro keeps its kit orientation family (R0 or MX), so its Metal4 supply
pins stay vertical under the Metal5 straps. The macro pins are on the south
edge in R0. The placement is given below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Macros
     - Orientation
     - Place
   * - Layer-1 banks 0 and 2
     - MX
     - west column, lower macro of each pair, pins facing the channel
   * - Layer-1 banks 1 and 3
     - R0
     - west column, upper macro of each pair, pins facing the channel
   * - Layer-2 banks 0 to 3
     - as layer 1
     - east column, mirrored in the same way
   * - Layer-3 banks 0 to 3
     - MX
     - south row, west to east, x 538.56, 1015.20, 1491.84, 1968.48
   * - Layer-3 banks 4 to 7
     - R0
     - north row, west to east, at the same x

Each macro has a halo of at least 20 um with placement blockage. The channel
between the facing macros of a pair holds only their read data registers,
the hold buffers of their inputs and the BIST pass flags.

11.4 Crossings
--------------

The macros block Metal1 to Metal4, Metal5 runs east-west and TopMetal1
belongs to the grid, so every north-south wire between the front band and the
lane band crosses beside the layer-3 south row. The row is narrower than the
space between the columns, so its two ends (153 um each) and its three 60 um
gaps are open, 486 um in all. The upper pair of each column opens into the
lane band and reaches the front band through the nearer end. The wires that
cross at 6 lanes, counted from the interfaces of section 2, are below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Crossing
     - Wires
   * - Broadcast, deal-out and lane stalls
     - 102
   * - Layer-3 write stream, counts clear and drops
     - 73
   * - Active configuration from the shadow
     - 83
   * - Event completion, drop counts and first event number
     - 50
   * - BIST bus and the layer-3 pass flags
     - 30
   * - Merged seed word to the strip
     - 66
   * - Scan chains and the seed clock, reset and scan enable
     - 19
   * - Upper bank pairs of both columns, with their BIST bus and flags
     - 340
   * - Total
     - 763

The openings hold about 2,000 vertical tracks on Metal2 and Metal4 at the
0.48 um pitch, so the crossings use about 38% of them. The budget is 40%, and
the congestion of every global route is read at the openings. The global route
of run R15 counts 884 wires there, 44% of the tracks, with the west end the
busiest at 61%.

11.5 Power grid and taps
------------------------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal
straps and TopMetal1 vertical straps, with Metal5 straps across the Metal4
supply pins (VDD!, VDDARRAY! and VSS!) of every macro. The strip has its own
VDD_AON straps, cut at its north edge, and VSS is one net in metal over the
whole core. TopMetal2 is left to the chip. The supply taps are TopMetal1 pins
at the places below, and sign-off is fed at exactly these taps.

======== ===== ====================================== ====================
Net      Taps  x (um)                                 y (um)
======== ===== ====================================== ====================
VDD_AON  4     386, 1111, 1898, 2623                  in the strip
VDD_SEED 6     507, 1474, 2502                        660 and 1405
VSS      6     beside each VDD_SEED tap               660 and 1405
======== ===== ====================================== ====================

The VDD_AON taps are evenly spaced along the strip. The VDD_SEED taps stand
in two rows of three, at about 0.35 and 0.75 of the height, in the middle of
each third of the width.

12 Timing budgets
=================

12.1 Cycle
----------

The slow-corner cycle is shared out as below between the fixed costs of every
register-to-register path and its logic and wire. All figures are estimates.

=========================================================== ========
Item                                                        ns
=========================================================== ========
Period                                                      8.00
Setup uncertainty                                           -0.24
OCV of 5% on about 2 ns of clock insertion                  -0.20
Scan flop clock to output                                   -0.35
Scan flop setup                                             -0.32
Logic and wire                                              6.89
=========================================================== ========

Placed timing at slow must be within 5% of the period before routing starts.

12.2 Macro read
---------------

The read of an SRAM into its register is the tightest fixed path. The macro
clock leads the register clock by about 0.3 ns and the two share all but the
last stages of the tree, so little clock OCV remains.

=========================================================== ========
Item                                                        ns
=========================================================== ========
Macro clock to A_DOUT at slow, with 5% derate               6.77
Macro clock ahead of the register clock                     -0.30
Wire to the register                                        0.05
Register setup                                              0.32
Setup uncertainty and remaining clock OCV                   0.29
Total against the 8.00 ns period                            7.13
Slack                                                       0.87
=========================================================== ========

Without the early macro clock the slack would be about 0.57 ns. The macro
inputs need up to 0.85 ns of hold at slow, which the early clock reduces to
about 0.55 ns plus uncertainty, and hold buffers on the input paths cover it.
The address setup of the macro is below zero at slow, so the input paths keep
more than 4 ns of slack with the buffers.

12.3 Layer-3 arbitration
------------------------

The c0 loop runs from a lane's request register to the bank's arbiter and
back to the lane's issue logic. Its budget is below.

=========================================================== ========
Item                                                        ns
=========================================================== ========
Request register clock to output                            0.40
Request wire to the bank, up to 2.5 mm with repeaters       1.00
Round-robin grant among the lanes                           0.80
Grant wire back to the lane, up to 2.5 mm                   1.00
Issue logic (next request, credit, doublet FIFO pop)        1.60
Setup, uncertainty and clock OCV                            0.76
Total                                                       5.56
Slack                                                       2.44
=========================================================== ========

The 2.5 mm covers the farthest lane and bank of a lane band about 3.1 mm
wide. The grant is decoded next to each bank and the address mux sits in the
bank logic along each row, so the address reaches the macro well inside c0.

12.4 Lane multipliers
---------------------

S2 and S3 each hold a 13 by 12 multiplier followed by an adder. The multiply
takes about 4.0 ns and the add and shift about 0.8 ns at slow, which leaves
about 2 ns of the 6.89 ns for the local wire and the cut compare (estimates).

12.5 Ports
----------

The budgets outside the block are given in section 2.2 of the Woodbridge-TRS
interface specification and are counted from the mean clock arrival, so the
insertion delay does not count against them. Every port meets a register of
the port stage or the register slave in the strip next to its pin. The time
left inside is below.

=================== ========= ========= =========== ========
Interface           Period    Outside   Uncertainty Inside
=================== ========= ========= =========== ========
hit\_               8.0       4.0       0.24        3.76
win\_               8.0       4.4       0.24        3.36
seed\_              8.0       3.2       0.24        4.56
ahb\_               20.0      9.0       0.60        10.40
every port, shift   50.0      20.0      1.50        28.50
=================== ========= ========= =========== ========

A pin to a register in the strip takes about 0.7 ns at slow, and a register to
a pin about 0.8 ns with the 20 fF load (estimates). The window port has the
least room, because the calorimeter interface sits across the die.

13 Power and IR drop
====================

13.1 Power workload
-------------------

Static IR drop is judged on a full-occupancy event, not on the reference
event. In it every lane issues a layer-3 read each cycle, the sequencer reads
the layer-1 and layer-2 banks, and the next event is written at the full input
rate, so that all lanes and all 16 banks are busy. The testbench's power run
plays this event and prints the lane and bank occupancy of its window. At six
lanes the reference model gives every lane a read in every cycle of the event,
keeps each layer-3 bank busy in 88% of the cycles with reads and writes, and
the hit port in 94% (computed, not measured). Back
to back reference events keep only about 6 of the 16 banks busy, about 29 mW
of macro power, which would understate the drop.

13.2 Budget
-----------

Static drop is linear in current, so the requirement of 2% at 1.25 times the
workload's power is met by a limit of 1.6% at the workload's power, 19 mV on
each rail. The first estimate of the workload's power on VDD_SEED was 120 to
150 mW, with 72 to 85 mW in the macros if every bank were accessed in every
cycle. Release 1.0 measured 157.4 mW in the power run (R18), of which
151.5 mW on VDD_SEED and 5.9 mW on VDD_AON. Its macros drew 16.4 mW, since
the run keeps the layer-3 banks busy in 57.6% of its cycles and a bank
access costs less than its datasheet figure in this run, and its clock drew
about 129 mW. The taps below are sized for the measured figure of 1.0, which
bounds release 1.1 from above.

========== ===== ============ ============ ============== ================
Net        Taps  Power (mW)   Current (mA) Per tap (mA)   At 1.25 x (mA)
========== ===== ============ ============ ============== ================
VDD_SEED   6     151.5        126          21             26
VDD_AON    4     5.9          4.9          1.2            1.5
VSS        6     157.4        131          22             27
========== ===== ============ ============ ============== ================

The grid must therefore hold the drop between each VDD_SEED tap and the cells
that it feeds to 19 mV at about 21 mA, an effective resistance of about
0.9 ohm.

13.3 Measured power of release 1.0
----------------------------------

``flow/power_table.py`` splits a sign-off power run by cell group, unit and
rail, and counts the registers that load in an average cycle from the run's
activity. The table below gives release 1.0 in the power run (R18) and in
the reference event (R21, the workload run played whole, on the same layout).

=========================== ======= ============== ===============
Group                       Cells   Power run (mW) Reference (mW)
=========================== ======= ============== ===============
Registers                   18,815  80.3           79.3
Clock buffers               3,574   49.1           47.9
SRAM macros                 16      16.4           4.5
Data buffers and inverters  45,397  7.1            4.6
Other logic                 60,045  4.1            3.5
Hold delay cells            1,288   0.3            0.2
Clock gates                 11      0.05           0.05
Total                       129,146 157.4          140.0
=========================== ======= ============== ===============

Nearly all register power is drawn by the clock pin, so it follows the
clocked registers and not the data. In the power run 17,212 of the 18,815
registers are clocked in an average cycle and about 4,700 load. The lanes'
doublet and seed entries, the layer-3 bin counts and both write buffers hold
10,048 flops (53% of the registers) that each load in 0.3 to 2.4% of cycles.
The clock tree draws 2.85 uW for each clock pin that it clocks, weighted by
the share of cycles with an edge, against a target of 2.0 uW. Most of its
buffers are ``buf_8`` and ``buf_16`` (36 mW of the 49 mW), though none
drives more than eight pins.

13.4 Power plan of release 1.1
------------------------------

Release 1.1 must draw at most 100 mW in the power run. Each change and its
estimate at the typical corner are listed below, taken from the figures of
section 13.3. A clocked register draws 80.3 mW / 17,212 = 4.67 uW. The gated
banks hold 10,048 flops, of which the lane entries are clocked in 92% of the
cycles of the power run, and they take 58% of the clocked pins and so of the
tree's 49.1 mW. About 7,960 clock pins stay clocked.

================================ ==================================================== ===============
Change                           Estimate                                             Saving (mW)
================================ ==================================================== ===============
Entry and group gates (section   9,400 clocked flops at 4.67 uW, less 2% still        44
7)                               clocked
Tree below the gated banks       58% of 49.1 mW, less 176 gate clock pins at 2.85 uW  27
Tree and leaf buffers sized for  7,960 pins still clocked, from 2.85 to 2.0 uW a pin  7
eight loads
Hold multiplexers removed        data switching of the banks' inputs                  about 1
The 176 gates themselves         about 4.5 uW a gate                                  -0.8
================================ ==================================================== ===============

The estimate for release 1.1 is therefore about 80 mW in the power run, with
the macros and the lanes' free-running pipelines left as they are. The hold
cells that the gated branches may need at the fast corner are not counted.
The reference event is expected to fall by a similar amount.

A lighter tree is slower, so the seeder's insertion delay may grow. The
alignment chain in front of the strip tree then grows with it, because the
port registers are aligned to the seeder's mean arrival. Port-register skew
and the insertion delay at every corner are measured after the clock tree
and kept within the sign-off bar.

Hold between a free register and the gated entry that it writes is the new
timing hazard. Most of these paths have no logic between the registers, the
hold multiplexer is gone, and the gated branch is one gate deeper (two in a
lane). The tree therefore takes each gate from a point whose arrival, plus
the gate and its own tree, matches the free registers beside it, and each
gate is placed beside its bank so that the shared path is long. Hold is
judged at the fast corner in every mode by the sign-off timing.

13.5 Measured power of release 1.1
----------------------------------

Release 1.1 draws 90.0 mW in the power run and 73.6 mW in the reference
event (run R23), against the estimate of about 80 mW. The groups are below.

=========================== ======= ============== ===============
Group                       Cells   Power run (mW) Reference (mW)
=========================== ======= ============== ===============
Registers                   18,815  41.5           40.9
Clock buffers               5,646   20.8           20.2
SRAM macros                 16      16.4           4.5
Data buffers and inverters  36,943  6.9            4.3
Other logic                 49,648  3.8            3.4
Clock gates                 187     0.4            0.4
Hold delay cells            736     0.2            0.1
Total                       111,991 90.0           73.6
=========================== ======= ============== ===============

The registers and the tree fell by 38.8 and 28.3 mW, close to the
estimates of 44 and 27 mW. The tree draws 2.77 uW for each clocked pin, so
the sizing step saved nothing: trees of smaller buffers came out deeper
(run R22). VDD_SEED carries 84.5 mW and VDD_AON 5.6 mW.

14 Verification
===============

14.1 Testbench runs
-------------------

The self-checking testbench is written from the Woodbridge-TRS interface
specification and checks every output word against the reference model,
seeds within a window in any order. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - workload
     - reference event four times back to back, event time against
       31,200 / LANES, seeds, layer-3 reads and bank-busy cycles
   * - power
     - full-occupancy event, lane and bank occupancy, activity for power and
       IR drop
   * - random
     - small random events with empty windows, wrapping phi ranges, empty z
       ranges, empty slots and events without hits, random valid and ready,
       and events whose only window has an empty z range between ordinary
       events
   * - backpressure
     - ``seed_ready`` held low mid-window, dense window, seed FIFO credit, no
       hang and no lost seed, at least 12 words in the first 16 cycles after
       the stall, and after a stall with every seed FIFO full, seeds of
       LANES different inner hits in turn with no two alike in a row
   * - reset_alone
     - each reset alone at its minimum length in mid-traffic, with an access
       in the first cycle after it ends, bus, commands and traffic under
       ``scan_mode``, event numbers past 8,192 and cleared by ``rst_core_n``
   * - reset_all
     - resets together at their minimum length from a random state and in
       each cycle of a transfer between the clocks, ``rst_core_n`` inside an
       ``hresetn`` of 60 hclk cycles with both sources offering words, and
       EVENTS read back to back across ``rst_core_n`` at 120 phases, never
       showing a cleared hit-port count with an uncleared trailer number
   * - power_down
     - orderly power-down at sampled points of an event, with ``seed_ready``
       low and with the hit port an event ahead, then power-up
   * - cut
     - forced power-down and soft reset mid-event, discard of the cut events,
       event numbering afterwards
   * - config
     - apply between events, writes just after apply, each reset alone after
       odd and even numbers of applies
   * - bist
     - BIST start during traffic, pass of all 16 macros, results in status,
       STATUS read back to back through 16 more runs started one hclk cycle
       apart, never showing neither running nor done once running was read
   * - overflow
     - bins receiving more than 16 hits on each layer, every bin past 16 in
       both event halves, drop counts and overflow flag
   * - directed
     - last beat into the first slots that window 0 reads, windows of 14 to
       16 phi bins over sparse bins, a layer-1 bank draining after
       ``hit_last`` at every offset against the inner-hit reads of the event
       before, lanes alternating between far and near banks, dense window
       with ``seed_ready`` low

In reset_alone, reset_all, power_down, cut and config, APPLY is read back to
back after power-on, after every power-up, soft reset and ``rst_core_n``.
Each read of APPLY [1] as 0 must end more than two hclk cycles after any rise
of ``hit_ready`` or ``win_ready`` since the power-up or reset, and once it
reads 1 the power state must read ON after the status lag. After
``rst_core_n`` and power-on the first read must show 0. After a soft reset
the ports may be open until the command is taken, so the watch begins at
the first read of APPLY [1] as 0, which must come within 100 reads of the
command. The two-hclk lag that the specification allows a read is also the
resolution of this check, so a port that opens less than 40 ns before the
seeder holds its set passes.

The lane clock gates change nothing at the ports, so their rule (section 7)
is checked by a second top, ``tb_lane_clock``, which wraps the testbench and
runs its reset_all and cut runs. It judges each lane from the lane's own
pins of sections 2.4 and 2.6, which carry what the rule names: deals
(``deal_valid``), broadcast hits (``bc_valid``), end-of-window marks
(``bc_eow``) and the merger's pop of a mark (``sf_pop`` with ``sf_mark``).
The seed port cannot serve, because only the trailer shows there that every
lane has passed the last window, and a single lane's pop is not seen. A lane
is idle in a cycle when every mark that has reached it has been popped and
no deal or broadcast hit has reached it since the last mark. A deal in the
cycle of a mark counts as later. The enable pin of the lane's kit clock gate
is read in the middle of every clk_core cycle, and the run fails when the
gate is:

- closed in a cycle in which a deal, a broadcast hit or a mark reaches the
  lane, or while a mark sent to it has not been popped,
- open from the second idle cycle of the lane on,
- closed while the seed reset or ``rst_core_n`` is asserted.

The mutation check of the sign-off command simulates a flattened netlist,
in which the lane pins have no names. There the top finds only the kit
gates, notes this in the log and falls back to the rule for the whole
block: every lane gate closed once the block has been empty and out of
reset for 48 clk_core cycles, a bound that covers the restart after
``rst_core_n``. The run fails when it finds fewer lane gates than lanes, or
the pins of only some lanes. The sign-off command counts these runs for
coverage and mutants but not for a release.

Each of these checks and each check of the reload watch has a bad case,
which ``make check_bench_bad`` runs with the simulator. A case patches a
copy of the RTL with one wrong behaviour and runs one test of the bench,
which must end in BENCH FAIL with the line that the case expects. The case
lane_gate_reset also fails the check during ``rst_core_n``, and the rule for
the whole block fails in the mutation check on a lane gate held open. The
cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 32

   * - Case
     - Wrong behaviour
     - Run
     - Failure
   * - lane_gate_late
     - lane 2's gate closes three cycles after its work
     - cut of ``tb_lane_clock``
     - lane 2 clock gate 1 in idle cycle 2
   * - lane_gate_deal
     - a deal does not open the gate
     - cut of ``tb_lane_clock``
     - lane 0 clock gate 0 in the cycle of a deal
   * - lane_gate_marks
     - the seed FIFO does not hold the gate open
     - cut of ``tb_lane_clock``
     - lane 3 clock gate 0 with 1 end-of-window marks not popped
   * - lane_gate_reset
     - the seed reset does not open the gate
     - cut of ``tb_lane_clock``
     - lane 0 clock gate 0 during the seed reset
   * - lane_gate_missing
     - the clock gates are latches in the RTL, not the kit cell
     - cut of ``tb_lane_clock``
     - 0 lane clock gates and the pins of 5 lanes found
   * - state_not_on
     - the power state reads RESTARTING in ON
     - reset_all
     - power-on, power state once the reload has ended: register 01c reads
       00000003, want 00000000
   * - loaded_early
     - APPLY [1] is kept over a reset of the seeder
     - reset_alone
     - rst_core_n alone: APPLY [1] reads 1 at the first read
   * - soft_restart
     - the ports open at the clamp release after a soft reset
     - config
     - soft reset after apply 3, restart: input ready before the reload
   * - soft_reset_ignored
     - the soft reset is ignored in ON
     - cut
     - soft reset, hit port ahead: APPLY reads 00000002 after 101 reads

Assertions in the RTL check that each grant returns exactly four cycles
later, that the reads in flight are zero at each trailer, that window numbers
never decrease, and that ``seed_valid`` never falls without a transfer
outside a forced power-down. The workload run is also built at LANES = 3, 6,
7 and 8 by a make target outside the sign-off testbench.

14.2 Own checks
---------------

The checks below cover what the sign-off command does not measure. Each is a
short script of the project, and ``make signoff`` runs all of them after the
sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Pass condition
   * - Scan shift simulation
     - on the final netlist in ``shift``, a 0011 pattern of chain length
       plus 4 passes every chain, and each ``scan_out`` equals its
       ``scan_in`` delayed by the chain length
   * - Four-state simulation
     - on the RTL and the final netlist, no control output is unknown after
       reset
   * - Seeder-off simulation
     - on the final netlist with every VDD_SEED output forced unknown, no
       unknown reaches an always-on flop or a port
   * - Clamp trace
     - in the final netlist, every net from ``u_seed`` to the strip passes
       one clamp of the listed kind driven by ``iso_en``
   * - BIST
     - on the final netlist, all 16 macros pass
   * - Floorplan and scan targets
     - utilization, halos, pin sides, macro orientation, chains and routing
       layers of the placed design, also run in CI
   * - Clock tree
     - skew and insertion delay of each clock on the final layout

14.3 Surviving mutants
----------------------

A mutant that survives the sign-off mutation check is answered with a
sharper test, never with a change to the RTL. Seven mutants survived run R16.
Three of them now fail a run, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Mutant
     - Run
     - Failure
   * - ``next_event`` of the output stage without reset
     - reset_all
     - a status snapshot taken at the first clk_core edge of ``rst_core_n``
       carries the cleared hit-port count with the old trailer number, which
       one EVENTS read shows. In revision 3 the snapshot clears with
       ``rst_core_n`` and the mutant survives (section 19.6)
   * - A lane clock gate closed during reset
     - reset_all and cut of ``tb_lane_clock``
     - the gate enable is low while ``rst_core_n`` is asserted. Only the
       lane clock-gate top sees it: at a release, where the bench counts
       alone, lane 3's instance of this mutant survives (run R25)
   * - A lane clock gate always open
     - reset_all and cut of ``tb_lane_clock``
     - the gate enable is still high after 48 empty cycles of the block
       (on the RTL, in the second idle cycle of the lane)

The other four have no test, and release 1.1's register clock gates added a
fifth (run R23). Four of them cannot be told from the design at the ports or
registers, and a property proved on the RTL shows why. The fourth
changes only the cycle in which some words leave, which the specification
leaves free. The table gives the reason for each and what the reason rests on.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Mutant
     - Reason
     - Rests on
   * - ``bist_hold`` never set
     - The hold reaches only the ready registers of the binner and the
       sequencer. The strip closes both ports from the BIST command until BIST
       running falls, and BIST starts only when both port stages are empty, so
       no beat or word is offered to the seeder while either register could
       differ.
     - proof ``bist_hold``, with the assumptions below
   * - An empty layer-3 bin waits for room in the bin queue
     - The bin is never queued, so the reads, the seeds and their order are
       unchanged, but a later read or the end-of-window mark of lane 4 can
       issue a cycle late. The specification fixes no output timing apart
       from the reference event's throughput, and in the reference event no
       lane meets an empty bin with a full bin queue.
     - simulation of the design and the mutant, below
   * - ``window_end`` of the merger without ``trailer_due``
     - While the trailer is due no mark is taken, and every mark flag was
       cleared by the window end that set it, so the window cannot end in
       either form.
     - proof ``merger_trailer``
   * - ``current_present`` of lane 0 stuck at 1
     - In revisions 1 and 2 lane 0 is dealt first in every round, and only
       the lanes after the last inner hit of a window are dealt an empty
       slot, so lane 0 always holds an inner hit while second-layer hits are
       broadcast. Revision 3's deal runs on from window to window, and the
       mutant changes the seeds (section 19.6).
     - proof ``lane0_current``, revisions 1 and 2
   * - ``push`` stuck at 1 in the gate enable of one layer-3 write entry
     - The entry then loads whenever the write pointer points at it. It holds
       data still to be written only when the buffer is full, and a full
       buffer writes that head to the macro in the same cycle, so the entry
       is overwritten at the edge that frees it. Only power changes.
     - proof ``l3_write_entry``

The proofs are in ``formal/``, and ``make formal`` runs them with SymbiYosys by
k-induction on the SMT solver Yices. Each keeps the units listed below whole
and cuts every other unit away, so that the cut outputs may take any value in
any cycle. The merger has one clock, so its proof counts that clock's cycles
and holds for any gating of it. The others take every clock edge, the kit's
clock gate being modelled by its Liberty function, a latch open while the
clock is low, and count their depth in steps, two to a clock cycle at the
fastest. A proof passes only when base case and induction both pass at the
depth given. The proofs and their results are below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 32 16 12

   * - Proof
     - Units
     - Property
     - Depth
     - Time
   * - ``merger_trailer``
     - merger
     - every mark flag is clear while the trailer is due, so ``&marks_now``
       is never high with ``trailer_due``
     - 8 cycles
     - under 1 s
   * - ``lane0_current``
     - sequencer, lane 0 with its activity cut apart from the sequencer's
       buses
     - a broadcast hit without ``bc_first`` always finds
       ``current_present`` set in lane 0, with 20 invariants of the
       broadcast order, the deal-out and the buffer counts
     - 40 steps
     - about 2 min
   * - ``bist_hold``
     - port stages, power control, BIST engine, clamps, reset synchronizers
       and clock gates
     - while the ready registers' last sample of ``bist_hold`` is high,
       neither port stage offers the seeder a beat or word, with 14
       invariants of the ports, the power states and the engine
     - 60 steps
     - about 20 s
   * - ``l3_write_entry``
     - layer-3 crossbar with its eight banks and their entry gates
     - in every bank the count stays within four, the write pointer leads
       the read pointer by the count, and a full buffer writes its head
     - 30 steps
     - about 2 min

Every proof starts in reset, and the first two and ``l3_write_entry`` assume nothing else. The BIST
proof assumes that scan_mode is low, as in ``func`` and ``off``. With
scan_mode held high the clamps stay open and the seed reset follows
rst_core_n, and a bounded run then finds a forced power down at the start of
BIST that lets one beat into the seeder while the engine holds, 45 steps after
reset. That difference is reachable only in scan test, whose behaviour beyond
the chains the specification does not define. The proof also assumes that
the completed events of the two ports never differ by exactly 32,768. A port
closes on a signed 16-bit lead over the other, and at that difference a
closed port's lead wraps and the port reopens during BIST. The binner takes a
beat only for a released half and the sequencer takes the windows of an event
only after its hits are binned (sections 1.3 and 3.3), so the ports stay a few
events apart, but this is not proved on the RTL.

``make formal_bad`` runs each proof on a copy of the RTL edited by its bad
case in ``tests/cases/formal_bad/``, and passes only when the proof fails with
the expected assertion. The results are below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 26 12

   * - Proof
     - Edit
     - Failing assertion
     - Step
   * - ``merger_trailer``
     - the window end keeps the marks it has taken
     - ``a_no_window_end``, ``a_marks_clear``
     - 3
   * - ``lane0_current``
     - an empty deal reaches every lane, lane 0 included
     - ``a_deal_present``
     - 29
   * - ``bist_hold``
     - the ports reopen once BIST has started
     - ``a_active_closed``
     - 45
   * - ``l3_write_entry``
     - a read request holds off the drain of a full buffer
     - ``a_full_drains``
     - within 30

The empty-bin mutant was simulated against the design on a copy of the RTL
with the mutation in lane 4. Its seed and trailer words leave in the same
cycles as the design's in all twelve bench runs. In the overflow case lane 4
meets an empty bin with a full bin queue 113 times, and the mutant waits there
for 2,419 cycles in all without a change at the ports. Two events were then
made for it, each with one window of five inner hits and one second-layer hit,
in which only lane 4 forms a doublet. Its prediction at phi 1024 and z 0
overlaps four layer-3 bins of 2, 1, 1 and 0 hits, none of which match. The
mutant sends the two trailers 1 and 4 cycles later than the design, so it is
not equivalent, but it changes nothing apart from timing. The rate of one read
a cycle in section 1.2 does not separate them either, because the design
itself leaves a cycle without a request when an empty bin lies between bins of
one hit. A test that kills it needs a timing rule for empty bins, which the
specification does not give.

15 Sign-off
===========

The block is signed off as one level named ``woodbridge_trs``, flat, with no
hardened partitions. The sign-off command judges it in ``func``, ``off`` and
``shift`` at the slow and fast corners, and power and IR drop at the typical
corner on the power run. The limits are the specification's: the port budgets
and uncertainties above, a static drop of 1.6% on each rail, a ceiling of
200,000 cells against runaway synthesis, the goal that the reference
event times the lane count stays within 31,200 cycles, and, from RTL
freeze on, the goal that the die stays within the measured outline of
section 11.1 (at most 5,650,000 um2). Release 1.1 adds the goal of at most
100 mW at full occupancy, and release 1.2 that of a worst hold slack of at
least 0.05 ns (section 16.7). Flat timing across a
hierarchy does not apply to a single level. The design is signed off when one
``make signoff`` from a clean checkout gives SIGNOFF PASS and every check of
section 14.2 passes. ``make handoff`` then writes the views for chip
integration and reads each of them back against the routed block, as
section 9 of the Woodbridge-TRS integration notes describes. The six-lane
derivative is signed off by ``make six_signoff`` with its own
configuration, limits and goals (section 18), and ``make signoff`` stays
release 1.3's.

16 ECO provision
================

From release 1.2 the routed block is the base of later changes of function
that alter only the metal and via layers. Such a change can use only cells
that are already placed, so the layout carries clusters of spare cells in
both domains. It also keeps a hold margin on the routed design, so that the
wiring of a change does not start from paths that are already at their
limit. The spare settings stand with the layout settings, and the placement
stage makes the clusters.

16.1 Kinds of fix
-----------------

The kinds of fix that a metal-only change of this block must be able to make
are listed below with the cells that each needs.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Fix
     - Change in the netlist
     - Spare cells used
   * - Changed compare or constant
     - Invert one bit of a constant, or re-form one bit of an equality or
       range compare and merge it with the rest
     - inverter, XOR2 or XNOR2, NAND2 or NOR2; a constant pin moves to a
       spare tie cell, or to the output of a spare inverter whose input
       stays tied low
   * - Added or inverted term in a select or an enable
     - One more AND or OR term in a mux select or a clock-gate enable, or
       one term inverted
     - AND-OR (a21o, a21oi), OR-AND-invert (o21ai), NAND2, NOR2, inverter,
       2-to-1 mux
   * - New status bit from the seeder into an AHB register
     - A seeder signal driven to the strip, clamped, and taken into the
       STATUS snapshot, so that a read still shows one clk_core cycle
     - in the seeder a buffer of drive 4, in the strip an AND2 or OR2
       clamp, a clk_core flop loaded with the snapshot through the mux, an
       hclk flop loaded on capture (AND-OR), the read-data term, and a
       clock-leaf buffer on each clock
   * - Extra register stage
     - A flop with reset on a path of one or two bits, clocked from the
       branch that clocks the register it follows
     - a scan flop with reset for each bit, and a buffer of drive 2 or 4
       as a new clock leaf, since the tree's leaves already drive the kit's
       fanout limit of eight pins

A new clock leaf is driven from the clock branch of the register that the
stage follows, from the output of that branch's clock gate or from an inner
net of the branch with a free load, never from a leaf of another gate. Its
hold is then checked against the margin of section 16.7. A used flop takes
the reset of its clock and unit (seed_rst_n in the seeder, core_rst_n or
bus_rst_n in the strip, the nets behind the scan bypass of section 8), or
the output of a spare inverter with its input tied low where the register
has no reset. A stage wider than two bits needs the flops of more than one
cluster, and one of more than about four bits goes beyond the reach below.

16.2 Cluster mix
----------------

A seeder cluster serves one fix of any kind in the table, and a strip
cluster serves one new status bit with a second clamp to spare. The flop is
the design's own scan flop with asynchronous reset, sg13g2_sdfrbpq_1, which
is 18,578 of the block's 18,815 flops. The strip cluster holds three flops
and two clock-leaf buffers, for the snapshot flop on clk_core, the capture
flop on hclk and one more stage. Its AND2 and OR2 are the kit's cells that
the clamp checks take (section 9.2). The mix of one cluster is given below,
with the tie cells that hold its inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Cell
     - Seeder
     - Strip
     - Use
   * - sg13g2_inv_1
     - 2
     - 2
     - inverted term, constant bit
   * - sg13g2_buf_2
     - 1
     - 2
     - clock leaf, short drive
   * - sg13g2_buf_4
     - 1
     - 0
     - drive across the die, clock leaf
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 2 each
     - merged or added terms
   * - sg13g2_a21o_1, sg13g2_a21oi_1
     - 1 each
     - 1 each
     - AND-OR terms, read data, capture
   * - sg13g2_o21ai_1
     - 1
     - 1
     - OR-AND terms
   * - sg13g2_xor2_1
     - 1
     - 1
     - compare bit
   * - sg13g2_xnor2_1
     - 1
     - 0
     - compare bit
   * - sg13g2_mux2_1
     - 1
     - 1
     - select, snapshot load
   * - sg13g2_and2_1, sg13g2_or2_1 as clamps
     - 0
     - 2 and 1
     - clamp low and clamp high of a new crossing
   * - sg13g2_sdfrbpq_1
     - 2
     - 3
     - register stage, snapshot and capture
   * - sg13g2_tielo
     - 6
     - 7
     - holds every input low
   * - Width of one row
     - 82.56 um
     - 103.20 um
     -

Every input of a spare is tied low, with at most eight inputs on one tie
cell, the kit's fanout limit. Each output is then constant and the cell
draws leakage only. A spare flop has its clock low, its scan enable
inactive and its reset asserted, so its output stays 0 from power-up. A fix
disconnects the inputs that it uses from their tie net and wires them, and
a tie cell left without a load stays in place.

16.3 Count and spacing
----------------------

A fix wires a signal to a cluster and back. At the slow corner a wire costs
about 0.19 fF and 2.1 ohm per um with the sign-off's capacitance factor, so
one leg of 250 um adds about 48 fF and 13 ps of wire delay. The leg to the
cluster hangs on the driver of the tapped signal, and the leg back on the
spare. Both a drive-1 source and a drive-1 spare (sg13g2_a21o_1) need about
0.3 ns for such a leg, so a fix at full reach costs about 0.63 ns. The
cluster's sg13g2_buf_4 behind the spare brings the leg back to about
0.22 ns with the gate in front of it, but the source leg stays, so such a fix
still costs about 0.55 ns, and the other loads of the tapped net see its
leg too. A fix on a path with less setup slack than that takes a nearer
cluster or a stronger source. The reach is held to 250 um, measured from a
standard cell to the nearest point of a cluster's row. A given spare of the
row can lie up to its 82.56 um further.

Clusters stand on a grid of cells no larger than 250 um over the seeder's
rows, which span 2924.16 by 1738.80 um above the strip and its free row.
That gives 12 by 7 cells of 243.7 by 248.4 um, and any point of a cell lies
within 246 um of its centre. A cluster whose centre falls on a macro or its
halo moves to the nearest free row piece of the seeder, such as the channel
between the two macros of a pair. In run R26, 32 of the 84 clusters stand
42 to 129 um from their grid centres, so the bound is measured rather than
derived, and the spare table's check fails where a standard cell lies more
than 250 um from every cluster of its domain.

The strip is 2924.16 by 83.16 um. Eight clusters at 365.5 um along its
middle put every strip cell within about 173 um of a cluster's row, 131 um
along the strip and 42 um across it. The counts and the
reach measured on the routed design of run R26 are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 22 24

   * - Domain
     - Clusters
     - Spare cells
     - Grid
     - Farthest standard cell
   * - Seeder (VDD_SEED)
     - 84
     - 1,848
     - 12 x 7, 250 um
     - 249.2 um
   * - Strip (VDD_AON)
     - 8
     - 208
     - 8 x 1, 370 um
     - 170.5 um

16.4 Area
---------

The outline, pins and supply taps of release 1.1 stay, since the chip has
placed the block, so the spares and the hold cells must fit in its core of
5.339 mm2. Release 1.1's routed design fills 62.45% of it, its own repair
and hold cells included. Utilization may rise by at most one point, to
63.5%, which leaves 55,900 um2. The 2,056 spare cells take 29,335 um2
(0.55 point), which leaves about 26,500 um2, room for about 3,600 buffers of
drive 1 (7.26 um2 each) for the hold repair of section 16.7. The table below
gives the area of run R26's routed design against release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Standard cells
     - Release 1.1 (R23)
     - Run R26
   * - Design cells before the ECO, repair and hold cells included
     - 2,058,678 um2
     - 2,046,137 um2
   * - Spare cells
     - none
     - 29,335 um2
   * - Hold cells of the ECO (2,771 cells)
     - none
     - 20,281 um2
   * - Utilization of the core, macros included
     - 62.45%
     - 63.15%

The design's own cells came out 12,541 um2 smaller than at release 1.1,
with fewer cells sized up by repair, so run R26 leaves 0.35 point (18,800
um2) under the limit. The floorplan check fails above 63.5%.

16.5 Domains and clamps
-----------------------

Seeder clusters stand in the seeder's rows on VDD_SEED, and strip clusters
in the strip's region on VDD_AON. While the seeder is off, the seeder's
spares lose their supply with the rest of the seeder. Their outputs are
read by nothing, so no unknown reaches the strip, and the strip's spares
stay powered and constant.

A seeder signal that enters the strip must pass a clamp, and the clamp
trace and the domain check take only the kit's AND2 and OR2 under the clamp
naming. Each strip cluster's AND2 and OR2 are therefore named
``spare_iso_lo_*`` and ``spare_iso_hi_*``, which the clamp naming of the
layout settings includes. The clamp trace reports them as idle clamps and
counts them, and an idle clamp outside the spare table is a fault. A fix
that adds a crossing wires the seeder signal to the A pin of a spare AND2
and its B pin to the inverted isolation enable that drives the other low
clamps, or to the isolation enable for an OR2, which a spare inverter can
make where no such net is near. The same change names the new clamp in the
power intent's clamp strategy and in the clamps' arcs that the ``off``
constraints disable, and adds its signal to the table of section 9.2.

16.6 Placement
--------------

Spares are made after global placement, before the chains are stitched and
before the first legalization. The grid comes from the core area and the
strip region of the database, and each cluster goes to the nearest row
piece of its own domain that is clear of macros, their halo blockages and
earlier clusters. Its cells are fixed in place, so placement, repair and
legalization leave them where they are, and the other cells are legalized
around them. Spare gates, tie cells and tie nets are kept from repair.
Spare flops are left free of that mark, which would stop the clock tree
builder, and no tree reaches them, since their clock pins are tied. No
repair, buffer, scan chain or clock tree uses a spare. The placement stage
writes the table of spares (cluster, domain, rail, place in die coordinates,
cell and instance). The routed design's table is checked against it (place,
cell, tied inputs, unread outputs, rail and domain, no overlap with a macro
or a halo blockage, reach) and goes into the hand-off.

16.7 Scan, equivalence and hold
-------------------------------

Spare flops stay off the scan chains. The stitching, the floorplan check's
chain count and the scan views' chain trace leave out the cells of the spare
table, and each still fails on a functional flop that is on no chain. A
change that takes spares into use must take them out of the spare table and
give them functional names, since the checks leave out every cell of the
table by name. It must stitch each used flop into a chain of its clock and
domain (scan enable on SCE, the previous flop's output on SCD), and give a
first synchronizer stage the synchronizer naming, so that the chain rule of
section 10 sees it. The spares' 11,200 or so stuck-at faults cannot be
tested, since every input is tied and every output unread, and they are
reported apart from the design's faults.

The spares' outputs are unread and the spare flops are constant, so the
sign-off's equivalence and structure checks take the netlist with them, and
the RTL stays as it is. A later change of function is proved against its own
changed RTL, with the used spares named as the registers they implement.
That it changed metal alone is shown by comparing each instance's cell,
orientation and place, and the base layers of the layout, with release
1.2's routed design, as the sign-off's frozen check does.

Hold is repaired to 0.08 ns at the fast corner at global route, where it
meets that margin. Routing then makes some paths faster. In run R24 the
worst endpoints had lost 90 to 130 ps of hold after routing. The ECO stage
therefore repairs hold on the routed and extracted design wherever slack is
under the 0.08 ns margin, in the one constraint set that holds the func and
shift paths with scan enable free. The paths of ``off`` are the strip's
alone with the seed clock stopped, a subset of func's, so the same repair
covers them. The router moves neighbours and clock trunks whatever the ECO
touches, so after each route the stage extracts and times again, and
repeats until hold meets its margin or three rounds have run. The
sign-off's goal is a worst hold slack of at least 0.05 ns with the
specification's 50 ps hold uncertainty included, so 100 ps from the bare
check. Setup stays positive in every mode at every corner.

17 Revision 2
=============

Revision 2 of the block (release 1.3) is the first change of function on
the base layers of release 1.2. It adds the truncated bit [61] to the
trailer and moves the ID register to 0x5452_5302 (interface specification,
sections 3.4 and 5.2). The chip holds release 1.2's base layers, so the
change is made in metal and via layers alone, from the spare cells of
section 16, and proved against its own changed RTL.

17.1 Sources
------------

Release 1.2's RTL, testbench, cases and flow stay as they are, so that make
rebuilds its routed database byte for byte. The make rule ``base_check``
compares the SHA-256 of the routed DEF with the digest of release 1.2 in
``eco/base_def.sha256`` and stops on any difference. Revision 2's RTL,
bench, model and proof are patches in ``eco/rev2``. make copies the
sources into ``build/rev2/src`` and applies them there, and the patched
model writes every case again. Release 1.2's cases must come out byte for
byte, and the new ones join them. ``eco/rev2/design.json`` is revision 2's
design description, and ``signoff/woodbridge_trs_rev2.toml`` its sign-off
configuration with the same limits and goals and a frozen base.

17.2 Derivation of the edit
---------------------------

The changed RTL is synthesized by the flow's own synthesis. Its netlist is
the change's synthesized netlist, and ``eco/cones.py`` compares the cones of
the changed points with release 1.2's routed netlist. Every net of both
netlists is simulated on 9,472 patterns, in blocks where the registers and
ports lean to 0 or to 1, so that wide AND terms switch. A base net that
matches a needed function on every pattern is then compared with it on
every assignment of its support. The report, ``eco/rev2/cones.txt``, is
written by ``make rev2_cones``. Patterns alone are not enough: they matched
ahb_hrdata[12] with an ID read, but bit 12 also carries the EVENTS
register, which the exact comparison and the equivalence check both showed.

The functions found in the base are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Function
     - Base net
     - Use
   * - seed accepted
     - u_seed._022171_ (complement)
     - through a spare inverter
   * - count_or_clear, the enable of seeds_sent
     - u_seed._022119_ (complement)
     - next state of truncated
   * - trailer load
     - net11476
     - bit 61 of the output register
   * - next state of out_seed_data[61] in release 1.2
     - u_seed._046795_
     - bit 61 with the trailer load off
   * - data_index equal to 0
     - net11644, and _0832_ (complement)
     - read data bits 0 and 1
   * - data_read
     - net6516
     - read data bit 1

No base net carries a full seed count or a trailer accept alone. While a
seed is accepted, ~count_or_clear is the full count, and while none is, it
is the complement of the trailer accept. The next state of truncated is
therefore the majority of truncated, ~count_or_clear and the seed accept,
built as a 2-to-1 mux whose select is truncated XOR ~count_or_clear. The
register is a plain flop with the seed reset, and the mux holds its value.
An ID read sets read data bit 1 and clears bit 0, since ID bit 0 is the only
term of bit 0 on that address.

17.3 Edit
---------

The edit is the list ``eco/rev2/edit.tsv``: each spare used with its
cluster and its distance to the farthest cell that drives one of its inputs
or loads its output (other used spares aside), each net made, and each pin
moved to a net. ``eco/rev2/apply.tcl`` applies it to
release 1.2's routed database by name. It clears the dont_touch mark on the
used spares and on the tie nets whose pins they leave, and on nothing else,
and it fails on a used spare with a pin still tied, on a net above the
kit's fanout limit of 8, and on a distance that differs from the layout.
The spares used are given below.

.. list-table::
   :header-rows: 1
   :widths: 24 8 38 14 16

   * - Spare
     - Cluster
     - Name after the edit
     - Cell
     - Distance
   * - spare_s16_sdfrbpq_1_0
     - s16
     - u_seed.u_merger.truncated$_DFF_PN0_
     - sdfrbpq_1
     - 101.0 um
   * - spare_s16_buf_2_0
     - s16
     - u_seed.u_merger.truncated_clock_buf
     - buf_2
     - 177.0 um
   * - spare_s16_xor2_1_0
     - s16
     - u_seed.u_merger.truncated_change_xor
     - xor2_1
     - 87.6 um
   * - spare_s16_inv_1_0
     - s16
     - u_seed.u_merger.seed_accept_inv
     - inv_1
     - 83.4 um
   * - spare_s16_mux2_1_0
     - s16
     - u_seed.u_merger.truncated_next_mux
     - mux2_1
     - used spares only
   * - spare_s16_a21o_1_0
     - s16
     - u_seed.u_merger.trailer_bit61_ao
     - a21o_1
     - 110.6 um
   * - spare_iso_lo_a03_0
     - a03
     - u_ahb_regs.read_data_bit0_and
     - and2_1
     - 187.6 um
   * - spare_a03_a21o_1_0
     - a03
     - u_ahb_regs.read_data_bit1_ao
     - a21o_1
     - 182.2 um

Cluster s16 stands beside the merger's output register, and a03 is the
strip cluster nearest the read data's port buffers. The register is the
cluster's first flop, so the row keeps its length and the reach of every
cluster is unchanged (249.2 um in the seeder and 170.5 um in the strip).
Seeder spares are named under u_seed, which puts them in the seeder domain
of the power intent, and the strip's AND2 takes a name outside the clamp
naming, since it is no clamp.

The register is clocked by a new leaf, the cluster's buf_2, from
clknet_16_4__f__0142_. That inner net of the seeder's clock tree drives the
leaf of seeds_sent[12] to seeds_sent[15] and had three loads free. Its
reset is net18722, a net of the seed reset's buffer tree that also resets
seeds_sent. It is stitched into chain 4 between out_seed_data[16] and
out_seed_data[61], with scan enable from net32568, so chain 4 holds 1,126
flops. Every tapped net stays at 7 loads or fewer.

17.4 Layout and timing
----------------------

The stage routes only the 28 nets whose connections changed: the 8 new
nets, the 13 tapped nets and the 7 tie nets that lost pins. No cell is
added, moved, resized or removed, and fill stays. Every mode is then timed
at both corners on the stage's own extraction. No neighbour's wiring moved,
so the whole block's slack is the same as release 1.2's. The changed logic
keeps at least 0.16 ns of hold (the truncated flop's output into the scan
input of out_seed_data[61]) and 0.98 ns of setup, so no spare buffer was
needed as delay. The record of the stage gives the edit, the nets routed
and the slack before and after.

The sign-off's frozen check starts from release 1.2's routed DEF as make
builds it, keeps the base layers, pins, pin order and outline, and keeps
every shape of TopVia1, TopMetal1, TopVia2 and TopMetal2, the layers above
the signal layers. ``eco/gds_layers.py`` compares the two GDS files layer
by layer, placed vias included, and fails on any base layer or cell
instance that differs.

18 Six-lane derivative
======================

The six-lane derivative (release 1.4) serves a second chip that runs at a
higher event rate. It has revision 2's function with six doublet lanes, the
lane count for which the plan was first sized, and it is a full-mask block
with its own outline, synthesized, laid out and signed off from its own
sources. Release 1.3 stays exactly as it is. The derivative's ID register
reads 0x5452_5361 (interface specification, section 11.5), and its sign-off
configuration is ``signoff/woodbridge_trs_six_lanes.toml``.

Release 1.6 builds the derivative from revision 3's sources (section 19) by
the same method. The figures of this section are release 1.4's, from which
the bands, budgets and clock structure were derived. Release 1.6's outline
and results are given in sections 19.4 and 19.5.

18.1 Sources and size
---------------------

The derivative's sources are revision 2's patched copy with the patches of
``six_lanes/`` applied on top, in ``build/six_lanes/src``, with the design
description ``six_lanes/design.json``. The RTL patch sets LANES to 6 and
the ID value. The bench patch gives the testbench its own lane count, so
that every check that depends on it (the rotation check after a stall, the
event-time bound, the lane figures and the lane clock-gate count) fails on
a five-lane design. It adds two cases. dense_lanes_six has 12 inner hits a
window, two full rounds at six lanes, and arms the rotation check that
dense_lanes (10 inner hits) arms only at five lanes. sparse_bins kills a
mutant of the layer-2 walker that the first six-lane draw left alive. The
model writes revision 2's cases byte for byte, since no expected word
depends on the lane count.

Release 1.1's register clock gates brought five lanes to 84,768 cells, so
six lanes were estimated at about 94,000. The flow's synthesis of the
derivative gives 92,545 cells (92,529 as the sign-off counts them),
20,995 of them registers, and meets the clock at its estimate with
0.07 ns to spare. The hierarchical count of the
same RTL by unit is given below against release 1.2's
(``flow/unit_counts.py``, ``make six_counts``).

=============== =========== =========== ==========
Unit            Release 1.2 Derivative  Change
=============== =========== =========== ==========
Lanes           33,275 (5)  39,972 (6)  +6,697
Crossbar        16,524      16,816      +292
Merger          828         972         +144
Shared units    34,325      35,803      +1,478
Total           84,952      93,563      +8,611
=============== =========== =========== ==========

A lane is 6,662 cells. The crossbar grows by its sixth request port on
each of the eight banks. Of the shared units, the seed core's own logic
between the units grows by 1,320 cells and the binner by 172, and the
strip is unchanged.

18.2 Outline
------------

The outline is derived as release 1.1's was (section 11.1). A first routed
trial was laid out in a core sized from an estimate of 3.62 mm2 (release
1.2's cells scaled by the synthesized area), and its placed area after
scan, clock tree and repair was measured. The outline then follows from
that area at 62% utilization, 1.6 to 1 with the long edge south.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Derivative
   * - Standard cells from synthesis
     - 1.70 mm2 (92,545 cells)
   * - Standard cells after scan, clock tree and repair, first routed
       trial
     - 2.392 mm2
   * - 16 macros of 416.64 by 191.34 um
     - 1.276 mm2
   * - Placed area
     - 3.67 mm2
   * - Core at 62% utilization
     - 5.92 mm2

The core is 509 rows of 3.78 um by 6,409 sites of 0.48 um, 3076.32 by
1924.02 um. The die adds 16 sites at the west and east edges and two rows
at the south and north edges, so the core's corner stays on the site and
track grids, and measures 3091.68 by 1939.14 um (5.995 mm2). The
derivative's configuration holds this area as its die-area goal (at most
6,000,000 um2), since its locked limits leave the die area to this
derivation. The routed design fills 61.1% of the core (run R33), within
one point of the target. The outline's placed area is the derivative's
only layout setting of its own (``six_lanes/flow.tcl``), together with
the limit of 63% on utilization with spares and hold cells.

18.3 Bands
----------

The bands of section 11.2 are kept in their order and sized again for the
wider and taller core. The columns keep their height, since they hold the
same macros, and the front band keeps its 360 um, since it holds the same
binner, sequencer, configuration shadow and BIST as at five lanes. The
lane band takes the rest of the height and is 98 um taller than release
1.1's. A trial with a front band of 330 um (run R32) pushed lane logic
south of the layer-3 row, crossed it with 1,122 wires and lost 46 ps of
setup, so the front band stays at 360 um. The bands are given below in um
from the core's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Extent (um)
     - Contents
   * - Always-on strip
     - full width, y 0 to 83.16
     - as section 11.2
   * - Layer-1 column
     - x 0 to 416.64, y 83.16 to 1088.52
     - four banks as two facing pairs, channels opening east
   * - Layer-2 column
     - x 2659.68 to 3076.32, y 83.16 to 1088.52
     - four banks as two facing pairs, channels opening west
   * - Front band
     - between the columns, y 83.16 to 442.26
     - binner, sequencer, configuration shadow, BIST
   * - Layer-3 south row
     - x 614.88 to 2461.44, y 442.26 to 633.60
     - banks 0 to 3, pins facing north, at x 614.88, 1091.52, 1568.16 and
       2044.80
   * - Lane band
     - full width above the columns, y 633.60 to 1732.68
     - the six lanes, the crossbar with its arbiters, counts and retiming
       stage, the layer-3 bank logic along both rows, the merger
   * - Layer-3 north row
     - x 614.88 to 2461.44, y 1732.68 to 1924.02
     - banks 4 to 7, pins facing south, at the same x

The layer-3 rows stay centred between the columns, where the crossbar's
request and return paths from every lane are shortest, and the upper bank
pairs of both columns open into the lane band, where the binner's layer-1
and layer-2 reads meet the lanes' broadcast. The crossbar's ports and the
merger's inputs take the lanes in index order, but the placement does not
fence the lanes. The timing-driven placer spreads each lane's cells over
the lane band and interleaves the six lanes, as it does the five of
release 1.3.
The lanes' cells lie mostly between x 900 and 2900 um, with the crossbar's
west of them.

18.4 Crossings
--------------

The count of section 11.4 was made at six lanes and holds for the
derivative: 763 wires cross beside the layer-3 south row. The row's two
ends are 198.24 um wide each and its three gaps 60 um, which gives 2,400
vertical tracks on Metal2 and Metal4, so the count uses 31.8% of them
against the budget of 40%. The global route of the derivative (run R33)
counts 766 wires there, 31.9%, with gap 1 the busiest at 42.8% and the east
end at 37.9%. The first trial in a core sized from the estimate crossed the
row with 1,099 wires (47%), because lanes 2 to 5 spilled into the front band.

18.5 Pins and taps
------------------

The pins keep the pin table's order on the south edge, with clk_core at
the middle of the edge (x 1546.08 um) and a pitch of 8.16 um. The supply
taps are placed by the rule of section 11.5 in the new outline, each on
the nearest strap. Four VDD_AON taps stand along the strip at x 385.68,
1171.92, 1958.16 and 2683.92 um, six VDD_SEED taps at x 506.64, 1534.80
and 2562.96 um and y 680.97 and 1450.58 um, and six VSS taps 30.24 um
east of them (die coordinates). The static drop is judged at 1.6% of the
workload's power as in section 13.2. At the derivative's 108.93 mW it is
0.14% on VDD_AON, 0.37% on VDD_SEED and 0.41% on VSS (run R33), 0.51% at
1.25 times, and the VDD_SEED taps carry 10.6 to 19.1 mA each.

18.6 Timing
-----------

The clocks, modes, uncertainties, OCV, port budgets and corners are those
of the block. Layer-3 arbitration stays one cycle with six requesters. The
round-robin grant, the bank's read enable and the bank address multiplexer
across the macro field are one clock stage, and a granted request returns
its hit three cycles after the grant. The RTL assertions of the crossbar
(one grant per bank, a grant only to a requester, the return latency and
one return per lane) hold in all 12 testbench runs at six lanes. The worst
paths of the routed derivative at the flow's extraction (``make
six_xbar_paths``) are below.

=================================== ============== ==============
Path                                Setup, slow    Hold, fast
=================================== ============== ==============
Requests into the round-robin masks +3.150 ns      +0.258 ns
Grant out of the masks to the lanes +1.663 ns      +0.144 ns
Bank address multiplexer            +1.630 ns      +0.241 ns
Bank read enable                    +1.092 ns      +0.273 ns
Layer-3 read data to its registers  +0.460 ns      +2.102 ns
=================================== ============== ==============

The layer-3 read data register stays the binding path of the crossbar, as
section 12.2 plans. No assertion checks the round-robin order itself or
that a bank's address is its granted lane's. The testbench's comparison of
every seed with the model would show either fault as a wrong or missing
seed.

18.7 Power
----------

The derivative must draw at most 110 mW in the power run. Before the first
layout it was estimated from release 1.3's 90.46 mW (run R30), whose power
table gives each lane about 7.1 mW (4.2 mW of registers, 2.6 mW of clock
tree and 0.3 mW of logic) and the macros 16.4 mW. The estimate is given
below.

======================================== ==================================== ============
Change                                   Estimate                             Power (mW)
======================================== ==================================== ============
Sixth lane                               its free-running registers, tree     7.1
                                         and multipliers, as a fifth-lane
                                         figure
Macro accesses                           20 to 30% more a cycle, of 16.4 mW   3.3 to 4.9
Hit port, crossbar and broadcast logic   20 to 30% more accesses a cycle      about 1
Total                                                                         11.4 to 13.0
======================================== ==================================== ============

The estimate was therefore 102 to 103.5 mW. The measured figures of run
R33 are given below.

========================== ============== ============== ==========
Group                      Release 1.3    Derivative     Change
                           (R30, mW)      (R33, mW)      (mW)
========================== ============== ============== ==========
Registers                  41.54          47.82          +6.29
Clock buffers              21.28          25.33          +4.05
SRAM macros                16.42          22.85          +6.44
Data buffers and inverters 6.75           7.73           +0.99
Other logic, gates, hold   4.48           5.20           +0.72
Total                      90.46          108.93         +18.48
========================== ============== ============== ==========

The derivative draws 108.93 mW, under the goal of 110 mW but 5.4 to
6.9 mW over the estimate. The lanes take 43.4 mW against 34.9 mW, so the
sixth lane costs 8.5 mW with its share of the tree, 1.4 mW over the
fifth-lane figure. The macros account for the rest of the miss. The power
run keeps the layer-3 banks busy in 68.1% of its cycles against 57.6% at
five lanes, so the crossbar's macros draw 22.04 mW against 15.78 mW,
40% more where 20 to 30% was assumed. VDD_SEED carries 103.34 mW and
VDD_AON 5.60 mW. The reference event draws 85.03 mW (run R33) against
74.15 mW at five lanes (run R31).

18.8 Clock tree
---------------

The tree is built by the flow's own rules (section 7) for the new
floorplan, from the clock port at the middle of the south edge. The
derivative's clk_core tree has 5,698 buffers and inverters and 204
clock gates up to three deep. Its insertion delay at the slow corner is
3.169 to 3.683 ns (mean 3.490 ns) in the own clock check of run R33, and
3.41 ns at the sign-off's reference register, against the plan's 2 ns. It
draws 2.96 uW for each clocked pin (run R33) against the 2.0 uW target.
Both are set by the same cause as at release 1.2. With the kit's fanout
limit of eight, 20,677 clock pins need at least five levels of buffers under the
root, the gates add up to three more, and the leaf buffers are kept small
for the slew aim, so paths from the port are 17 to 24 cells deep. The
insertion delay is 0.42 ns longer than release 1.3's 3.07 ns, on a die
152 um wider and 98 um taller with 2,179 more clock pins.

18.9 Spares and scan
--------------------

The spare clusters follow section 16 in the new outline, with the same mix
and pitches: 104 seeder clusters on a grid of 13 by 8 and 9 strip clusters
along the strip, 2,522 spare cells. Every standard cell lies within
224.1 um of a seeder cluster or 159.2 um of a strip cluster (limit 250 um),
and the spare table is part of the hand-off. The 18 scan chains keep their
clocks and domains, with 20,995 scan flops and 235 spare flops left off
them, and every chain shifts in the own scan check.

18.10 Verification
------------------

The derivative's testbench is the whole testbench at six lanes, all 12
runs and the lane clock-gate top, with coverage and mutants at the
sign-off's bars. In run R33 every run passes, coverage is 99.1% of lines
and 98.6% of branches, and 29 of 30 mutants and 17 of 20 control mutants
are caught. The survivors are those of release 1.3 in the same logic,
each with the cause that section 14.3 gives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor at six lanes
     - Cause
   * - bist_hold's arm never taken (trs_mbist)
     - rests on the proof bist_hold, which passes at six lanes
   * - window end without trailer_due (trs_merger)
     - rests on the proof merger_trailer, both tasks at six lanes
   * - layer-3 write entry's push stuck at 1 (trs_l3_xbar, bank 4)
     - changes power only; rests on the proof l3_write_entry
   * - lane 0's current_present stuck at 1 (trs_lane)
     - rests on the proof lane0_current

Two more survive at a release, where the design's own bench counts alone
(run R33, 15 of 20 control mutants). One keeps lane 3's clock gate closed
during reset, as a lane gate mutant does at five lanes (section 14.3), and
one holds lane 5's gate open through flight_busy. Only the lane clock-gate
top catches either.
``make six_proofs`` runs the four proofs on the derivative's RTL with their
bad cases. The function checks of ``make six_function`` (model self-test,
trailer proof, and the bench's bad cases on revision 2's RTL, on revision
2's ID and on the rotation list) pass and fail as each should. The first
six-lane draw left a mutant of the layer-2 walker alive (run R32), which the
case sparse_bins now kills. The five-lane bench has the same gap, since
that mutant was never drawn there, and release 1.3's cases are not changed.

19 Revision 3
=============

Revision 3 mends three faults that revision 2 (release 1.3) and the
six-lane derivative of release 1.4 share. Releases 1.5 (five lanes) and 1.6
(the six-lane derivative) were built from it, and revisions 4 and 5
(sections 20 and 21) replace it in both blocks. It is laid out anew in full, since the repairs
add registers. Its ports, pin order, timing budgets, formats and register
map are revision 2's, and the ID registers keep their values. Its
sign-off configurations are ``signoff/woodbridge_trs_rev3.toml`` and
``signoff/woodbridge_trs_six_lanes.toml``.

19.1 Faults
-----------

The three faults are listed below with their causes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Fault
     - Cause
   * - Reference events over 31,200 / LANES cycles: 6,298 cycles against
       6,240 in the reference case at five lanes, and up to 6,909 in the
       track case
     - A lane stalled the broadcast to every lane once its 8-entry doublet
       FIFO and pipeline could hold 7 items, counting S1 and the hit at its
       input in nearly every cycle. The doublets of one track reach a lane
       together and each holds its entry for about six reads. The deal
       restarted at lane 0 in every window, so lane 0 took the extra inner
       hit of each window's short last round. The testbench judged only
       the mean interval (6,205 cycles).
   * - hresetn 3 or 4 clk_core cycles after an APPLY write loads the
       register reset values into the seeder
     - hresetn cleared the configuration word and the request at once,
       while the seeder's request synchronizer and capture, on the seed
       reset, could still take the request already inside it.
   * - The first STATUS and EVENTS reads after hresetn return zero, and
       APPLY [1] reads 0 for two cycles
     - hresetn cleared the snapshot registers and the loaded flag's
       synchronizer, which refill only after the status channel and the
       synchronizer restart.

19.2 Changes
------------

The lane's doublet FIFO has 12 entries (``DOUBLET_DEPTH``). Its stall count
takes an item in S1 or S2 only once it has passed that stage's cut, and the
deal runs on from window to window (sections 1.3, 2.4 and 5.2). The
register channels are placed on the resets below, so that no word or
request that one reset clears can still be taken by a receiver on another.

=============================================== ======================== ===========================
Flops                                           Reset before             Reset in revision 3
=============================================== ======================== ===========================
configuration word (``cfg_data``), loaded only  hresetn                  both resets asserted
as a request rises
request, staging set, apply and reload flags    hresetn                  hresetn
acknowledge and loaded flag synchronizers       hresetn                  rst_core_n, in hclk
status request, snapshot and acknowledge,       hresetn (both clocks)    rst_core_n (both clocks)
with their synchronizers
command and clear channels                      hresetn (both clocks)    hresetn (both clocks)
=============================================== ======================== ===========================

The word is cleared only while both resets are asserted, through a
synchronizer of its own in hclk, because either reset alone can leave a
request that the seeder still takes: hresetn withdraws the request after
the seeder's synchronizer may have seen it, and after rst_core_n the
request, on hresetn, stays high and the seeder takes it once released. A
new request waits until the synchronized acknowledge has fallen, and that
synchronizer no longer clears on hresetn, so the word never changes while
the seeder can capture it. The status channel runs through hresetn, so the
first read after it shows a snapshot at most 16 hclk cycles old.

19.3 Sources and size
---------------------

Revision 3's sources are revision 2's patched copy with the patches of
``rev3/`` applied on top, in ``build/rev3/src``, with the design
description ``rev3/design.json``. The six-lane derivative's patches apply
on this copy. The RTL patch holds the changes of section 19.2. The bench
patch adds the track case, the tests apply_reset and reset_reads, and runs
that name several tests, so that the testbench keeps its twelve runs. The
model writes revision 2's cases byte for byte and adds the track case and
odd_config, three small events whose seeds differ between their own set
and the register reset values.

The flow's synthesis gives the counts below.

================= ============ ============ ============ ============
Block             Cells        Registers    Cells before Registers
                                                         before
================= ============ ============ ============ ============
Five lanes        88,484       20,763       84,425       18,815
Six lanes         97,719       23,330       92,545       20,995
================= ============ ============ ============ ============

Each lane holds 4 more doublet entries of 95 flops, which with their read
multiplexers come to about 800 cells a lane.

19.4 Outlines
-------------

The five-lane block keeps the outline that its locked limit fixes, a die
of at most 5,650,000 um2 derived at RTL freeze from a placed area of
3.449 mm2 at 62%. Revision 3 is laid out at that placed area, in a die of
3000.48 by 1878.66 um. Its routed cells and macros
take 3.578 mm2, which fills 64.3% of the core, so the utilization with
spares and hold cells has a limit of 65% in ``rev3/flow.tcl`` and stands
2.3 points over the 62% target. The derivative's outline is derived again
as in section 18.2, from a routed trial of revision 3's RTL at six lanes:
its cells and macros took 3.849 mm2, so its placed area is 3.85 mm2, its
core 6.210 mm2 and its die 3168.48 by 1984.50 um (6,287,849 um2). The
bands, the layer-3 rows, the pin order and pitch and the taps follow the
outline by the same scripts.

19.5 Results
------------

Both blocks were signed off in run R36 on a clean clone of commit 8333941,
with the figures below against those of the releases that they replace.

====================================== ============ ============ ============ ============
Figure                                 Release 1.3  Release 1.5  Release 1.4  Release 1.6
                                       (R30)        (R36)        (R33)        (R36)
====================================== ============ ============ ============ ============
Lanes                                  5            5            6            6
Reference case, longest event (cycles) 6,298        5,200        5,179        3,967
Track case, longest event (cycles)     6,909        5,424        5,772        4,222
Setup at slow, worst mode (ns)         +0.409       +0.500       +0.110       +0.391
Hold at fast, worst mode (ns)          +0.111       +0.102       +0.100       +0.102
Power at full occupancy (mW)           90.46        94.60        108.93       110.92
Clock buffers (mW)                     21.28        22.57        25.33        26.69
Static drop, worst rail                0.35%        0.36%        0.41%        0.39%
Utilization of the core                63.15%       64.30%       61.12%       61.61%
Die (um)                               2939.52 x    3000.48 x    3091.68 x    3168.48 x
                                       1840.86      1878.66      1939.14      1984.50
Synthesized cells                      84,768       88,468       92,529       97,703
====================================== ============ ============ ============ ============

The event figures of releases 1.3 and 1.4 are the longest trailer intervals
of their RTL in revision 3's workload run (run R36). Setup at five lanes gains 0.09 ns in the
larger core. The five-lane block draws 4.14 mW more than release 1.3 and
stays under its goal of 100 mW. The derivative draws 1.99 mW more than
release 1.4 (registers +0.40, clock buffers +1.36, data buffers +0.36,
other logic +0.25, macros -0.37 mW) and misses its goal of 110 mW by
0.92 mW. The 2,335 new registers sit behind the entry clock gates and
cost little, but the tree that reaches them and balances their branches
grew by 1,207 buffers. A routed trial in release 1.4's smaller outline drew
111.45 mW (run R35), since the denser layout needed more repair, so the
outline is not the cause. The miss is listed in ``signoff/pending``, and
release 1.6 is not signed off.

19.6 Verification
-----------------

Each fault has a test that fails on revision 2's RTL (``make
rev3_bench_bad``): the workload run on the track case (6,909 cycles at five
lanes), apply_reset, which asserts hresetn at every clk_core cycle of an
apply at two phases of the clocks and checks the events that follow, and
reset_reads, which reads STATUS, EVENTS and APPLY in the first transfers
that hresetn allows, in all six orders, with the block ON and OFF. ``make
rev3_lanes`` runs the workload run at every lane count from 3 to 8
(section 5.2).

The mutation check of run R36 catches 28 of 30 mutants and 18 of 20 in
control logic at five lanes, and 28 and 18 at six (16 of 20 at a release,
where the design's own bench counts alone). The survivors are those of
section 14.3 that rest on the proofs of ``bist_hold``, ``merger_trailer``
and ``l3_write_entry``, which pass on revision 3's RTL at five and six
lanes with their bad cases, and one more. ``next_event`` of the output
stage without reset was caught by a status snapshot taken at the first
clk_core edge of ``rst_core_n``. Revision 3's status channel clears with
``rst_core_n``, so no snapshot can show the old trailer number, and the
seed reset reloads ``next_event`` from ``first_event`` one cycle after the
reset. No test can tell the mutant from the design at the ports, and this
rests on reasoning without a proof. The proof ``lane0_current`` no longer
applies, because lane 0 is not dealt in every round, and its mutant now
changes the seeds.

No bench run asserts ``rst_core_n`` during an apply, the case of review
finding RV-4, which the reset of the configuration word covers by
construction.

The sign-off proves each routed netlist equal to its synthesized netlist
and compares the synthesized netlist with the RTL, 220 of 64,782 points by
random simulation (run R36). The project's own proof of the routed netlist
against the RTL ends without a verdict at revision 3, at both lane counts:
it found no relation for 325 registers of the five-lane block within
420 s, and with both resets named it had no answer after 1,500 s. It runs
alone (``make rev3_equivalence``, ``make six_equivalence``) and stays open.

20 Revision 4
=============

Revision 4 mends a fault of revision 3's lanes. Releases 1.7 (five lanes)
and 1.8 (the six-lane derivative) were built from it, and revision 5
(section 21) replaces it in both blocks. It was laid out anew in both
outlines. Its ports,
pin order, timing budgets, formats and register map are revision 3's, and
the ID registers keep their values. Its sign-off configurations are
``signoff/woodbridge_trs_rev4.toml`` and
``signoff/woodbridge_trs_six_lanes.toml``.

20.1 Fault
----------

Events of the reference statistics whose doublets sit on half the inner
hits, eight on each, took up to 6,746 cycles at five lanes and 5,628 at six
on revision 3's RTL, against 6,240 and 5,200 (run R37). A lane whose FIFO
is full stops the broadcast to every lane. The doublets of one such inner
hit, some 48 read cycles of work, reach its lane within a round of 32
cycles, and the next round can deal the same lane another, so its FIFO
fills while the other lanes wait. The broadcast waited on a stall for 899
to 1,613 cycles in each event at five lanes. Revision 3 also drew 110.92 mW
at six lanes against the derivative's goal of 110 mW (section 19.5).

20.2 Changes
------------

The changes are listed below, and revision 5 keeps them. Sections 1.2,
2.4 and 5.2 describe the lane as revision 5 has it.

* A doublet leaving S4 goes into the next lane's FIFO, in a ring, when that
  lane holds fewer doublets, has room for five more items and pushes none
  of its own in that cycle.
* Only the FIFO tag of a doublet travels with its layer-3 reads, and the
  matcher reads the context from the entry as each read returns. The entry
  is freed once its last read is back. This takes the context delay line
  of four 78-bit stages out of every lane, whose flops were clocked in every
  cycle of a busy lane.
* The doublet FIFO holds 14 entries up to six lanes and 16 at seven and
  eight, where the rounds leave less time over the reads (section 5.2).

The deal, the stall count and the register channels are revision 3's.
Trials that left the busiest lane out of a round, or dealt each round late,
made the event longer, and depth alone did not bring six lanes within the
bound (run R37).

20.3 Sources and size
---------------------

Revision 4's sources are revision 3's patched copy with the patches of
``rev4/`` applied on top, in ``build/rev4/src``, with the design description
``rev4/design.json``. The six-lane derivative's patches apply on this copy.
The RTL patch holds the changes of section 20.2. The bench patch adds the
half-track case to the model, and the workload run plays it after the
reference and track cases. The model writes revision 3's cases byte for
byte.

The flow's synthesis gives the counts below.

================= ============ ============ ============ ============
Block             Cells        Registers    Cells before Registers
                                                         before
================= ============ ============ ============ ============
Five lanes        88,689       20,238       88,484       20,763
Six lanes         99,457       22,700       97,719       23,330
================= ============ ============ ============ ============

A lane gains two doublet entries of 95 flops and the hand-over's input
multiplexers, and loses the 312 flops of the context delay line.

20.4 Outlines
-------------

Both blocks keep revision 3's outlines (section 19.4). The five-lane block's
routed cells and macros fill 64.09% of its core, within the limit of 65% in
``rev4/flow.tcl``, and the derivative's fill 61.38% of its own.

20.5 Results
------------

Both blocks were signed off in run R37, with the figures below against those
of the releases that they replace.

====================================== ============ ============ ============ ============
Figure                                 Release 1.5  Release 1.7  Release 1.6  Release 1.8
                                       (R36)        (R37)        (R36)        (R37)
====================================== ============ ============ ============ ============
Lanes                                  5            5            6            6
Reference case, longest event (cycles) 5,200        5,173        3,967        3,894
Track case, longest event (cycles)     5,424        5,171        4,222        4,074
Half-track case, longest event         6,746        5,499        5,628        4,561
(cycles)
Setup at slow, worst mode (ns)         +0.500       +0.296       +0.391       +0.135
Hold at fast, worst mode (ns)          +0.102       +0.102       +0.102       +0.101
Power at full occupancy (mW)           94.60        85.97        110.92       98.36
Static drop, worst rail                0.36%        0.34%        0.39%        0.40%
Utilization of the core                64.30%       64.09%       61.61%       61.38%
Synthesized cells                      88,468       88,673       97,703       99,441
====================================== ============ ============ ============ ============

The half-track figures of releases 1.5 and 1.6 are those of revision 3's
RTL in revision 4's workload run (run R37). The five-lane block draws
8.63 mW less than release 1.5 and the derivative 12.56 mW less than
release 1.6, which brings it within its goal of 110 mW. Setup at five lanes
is 0.20 ns less than release 1.5's, on the path from a lane's bin register
through the layer-3 count lookup of the crossbar to the lane's walker, and
0.26 ns less than release 1.6's at six. Both blocks meet timing in every
mode and corner.

20.6 Verification
-----------------

The workload run on the half-track case fails on revision 3's RTL (``make
rev4_bench_bad``, 6,746 cycles at five lanes), and the runs that revision 3
added still fail on revision 2's. ``make rev4_lanes`` runs the workload run
at every lane count from 3 to 8 (section 5.2). The assertion
``a_doublet_room`` holds in every run of the testbench in the simulator at
five and six lanes and in the workload runs at 3 to 8 lanes, and ``make
rev4_room_bad`` shows it failing when the hand-over ignores the next lane's
room and load. No proof covers the hand-over's room rule.

The mutation check of run R37 catches 28 of 30 mutants and 18 of 20 in
control logic at five lanes (17 of 20 at a release, where the design's own
bench counts alone), and 28 and 18 at six (16 of 20 at a release). The
survivors are those of section 19.6. The proofs of ``merger_trailer``,
``bist_hold`` and ``l3_write_entry`` pass on revision 4's RTL at five and
six lanes with their bad cases.

The sign-off proves each routed netlist equal to its synthesized netlist and
compares the synthesized netlist with the RTL by random simulation. The
project's own proof of the five-lane routed netlist against revision 4's RTL
ends without a verdict, as at revision 3 (section 19.6). It found no
partner for 325 registers in a run of 11 minutes. It was not run on the
derivative, and it stays open.

21 Revision 5
=============

Revision 5 mends a fault of revision 4's lanes, and both delivered blocks
are built from it: the five-lane block (release 1.9) and the six-lane
derivative (release 1.10). It is laid out anew in both outlines. Its ports,
pin order, timing budgets, formats and register map are revision 4's, and
the ID registers keep their values. Its sign-off configurations are
``signoff/woodbridge_trs_rev5.toml`` and
``signoff/woodbridge_trs_six_lanes.toml``.

21.1 Fault
----------

Events of the reference statistics whose doublets sit on a quarter of the
inner hits, sixteen on each, took up to 6,736 cycles at five lanes and
5,997 at six on revision 4's RTL, against 6,240 and 5,200 (run R38). In
revision 4 a doublet moves to the next lane only as it leaves S4, and only
one lane on. Once in a FIFO it stays there, and while a full FIFO stops the
broadcast no doublet leaves S4, so nothing is handed on even where other
lanes are empty. The doublets of one such inner hit are some 96 read
cycles of work, and they reach one lane within a round of 32 cycles.

21.2 Changes
------------

A lane that does not hand over a doublet from S4 in a cycle, and holds at
least two doublets more than the next lane, passes it the doublet at the
tail of its FIFO under the same room rule (section 2.4). The tail is the
newest entry whose walk has not begun, and an end-of-window mark is never
passed. It is read through a second read port of the FIFO, 95 bits wide,
and an item that the lane takes from the lane before in the same cycle goes
into the entry so freed. A doublet can so move on round the ring one lane a
cycle, whether the broadcast runs or stands. The FIFO depths, the deal, the
stall count and the register channels are revision 4's. In trials on the
RTL (run R38) a lane that passed on only while it took nothing missed the
bound at eight lanes, and 12 or 10 entries up to six lanes, or 14 or 12 at
seven and eight, missed it on other draws of the half-track and
quarter-track cases.

21.3 Sources and size
---------------------

Revision 5's sources are revision 4's patched copy with the patches of
``rev5/`` applied on top, in ``build/rev5/src``, with the design description
``rev5/design.json``. The six-lane derivative's patches apply on this copy.
The RTL patch holds the change of section 21.2. The bench patch adds the
quarter-track case to the model, and the workload run plays it after the
reference, track and half-track cases. The model writes revision 4's cases
byte for byte.

The flow's synthesis gives the counts below.

================= ============ ============ ============ ============
Block             Cells        Registers    Cells before Registers
                                                         before
================= ============ ============ ============ ============
Five lanes        95,558       20,238       88,689       20,238
Six lanes         108,114      22,700       99,457       22,700
================= ============ ============ ============ ============

Each lane gains the tail read port and its pointer, about 1,380 cells, and
no register.

21.4 Outlines
-------------

Both blocks keep revision 4's outlines (section 20.4). The five-lane block's
routed cells and macros fill 65.00% of its core, against 64.09% at
revision 4, so its room limit in ``rev5/flow.tcl`` is the utilization limit
of 66%. The derivative's fill 63.14% of its own core, within its room limit
of 64% in ``six_lanes/flow.tcl``.

21.5 Results
------------

Both blocks were signed off in run R38, with the figures below against those
of the releases that they replace.

====================================== ============ ============ ============ ============
Figure                                 Release 1.7  Release 1.9  Release 1.8  Release 1.10
                                       (R37)        (R38)        (R37)        (R38)
====================================== ============ ============ ============ ============
Lanes                                  5            5            6            6
Reference case, longest event (cycles) 5,173        5,174        3,894        3,901
Track case, longest event (cycles)     5,171        5,164        4,074        3,958
Half-track case, longest event         5,499        5,233        4,561        4,090
(cycles)
Quarter-track case, longest event      6,736        5,422        5,997        4,402
(cycles)
Setup at slow, worst mode (ns)         +0.296       +0.110       +0.135       +0.161
Hold at fast, worst mode (ns)          +0.102       +0.103       +0.101       +0.097
Power at full occupancy (mW)           85.97        85.51        98.36        100.77
Static drop, worst rail                0.34%        0.33%        0.40%        0.38%
Utilization of the core                64.09%       65.00%       61.38%       63.14%
Synthesized cells                      88,673       95,542       99,441       108,098
====================================== ============ ============ ============ ============

The quarter-track figures of releases 1.7 and 1.8 are those of revision 4's
RTL in revision 5's workload run (run R38). The five-lane block draws
0.46 mW less than release 1.7 at full occupancy, and the derivative 2.41 mW
more than release 1.8, within its goal of 110 mW. Setup at five
lanes is 0.19 ns less than release 1.7's, and both blocks meet timing in
every mode and corner with hold of at least 0.097 ns.

21.6 Verification
-----------------

The workload run on the quarter-track case fails on revision 4's RTL
(``make rev5_bench_bad``, 6,736 cycles at five lanes), and the runs that
revision 3 added still fail on revision 2's. ``make rev5_lanes`` runs the
workload run at every lane count from 3 to 8 (section 5.2). The assertion
``a_doublet_room`` holds in every run of the testbench in the simulator at
five and six lanes and in the workload runs at 3 to 8 lanes, and ``make
rev5_room_bad`` shows it failing when both hand-overs ignore the next
lane's room and load. No proof covers the room rule.

The mutation check of run R38 catches 28 of 30 mutants and 18 of 20 in
control logic at five lanes (17 of 20 at a release, where the design's own
bench counts alone), and 28 and 18 at six (16 of 20 at a release). The
survivors are those of section 19.6. The proofs of ``merger_trailer``, ``bist_hold`` and
``l3_write_entry`` pass on revision 5's RTL at five and six lanes with their
bad cases.

The sign-off proves each routed netlist equal to its synthesized netlist and
compares the synthesized netlist with the RTL, by proof and by random
simulation where the proof is incomplete. A first layout failed that
comparison because the doublet FIFO's 14 entries sit behind 4-bit pointers,
and the RTL and the netlist took different values for a read past the last
entry, at pointer values that the FIFO never takes. Every read of the
entries now goes through an index held within them (run R38). The
project's own proof of the routed netlists against revision 5's RTL was not
run, and it stays open, as at revisions 3 and 4 (sections 19.6 and 20.6).
