..  ============================================================================
..  interface.rst : ports, formats, registers and behaviour at the ports
..  ============================================================================

=============================================
Woodbridge-TRS interface specification
=============================================

1 Overview
==========

Woodbridge-TRS takes the inner-barrel pixel hits of one event, bins them by
layer, phi and z into SRAM, and then takes calorimeter regions of interest
(windows) one at a time. For each window it pairs every layer-1 hit with every
layer-2 hit inside the window, extrapolates each pair that passes the doublet
cuts to the beamline and to layer 3, and emits one seed for every layer-3 hit
found in the predicted window. After the seeds of an event one trailer word is
sent.

Events flow through the block in order. The n-th event on the hit port is
seeded with the n-th event on the window port, and seeds and trailers leave in
event order and in window order. This document gives everything that is seen
at the ports and registers. The unit structure, floorplan and budgets are in
the Woodbridge-TRS implementation plan.

This document describes revision 5 of the block (release 1.9), whose ID
register reads 0x5452_5302 as revisions 2 to 4 do. Revisions 1 to 4
(releases 1.0 to 1.8) have the same ports, timing and formats but for the
points listed in section 11. The six-lane derivative (release 1.10) has
revision 5's function with six lanes in place of five, and its ID register
reads 0x5452_5361. Everything in this document applies to both, but for the
points listed in section 11.6.

2 Ports
=======

2.1 Port list
-------------

All ports are on the south edge. Every data port uses a valid/ready handshake
in which a transfer takes place on a rising clock edge where valid and ready
are both high. The source must hold valid and data stable until the transfer.
The table lists the ports.

============== ===== ======= ========== =============================================
Port           Dir   Width   Clock      Function
============== ===== ======= ========== =============================================
clk_core       in    1                  core clock, 125 MHz
rst_core_n     in    1       async      core reset, active low
hclk           in    1                  register-bus clock, 50 MHz
hresetn        in    1       async      register-bus reset, active low
hit_valid      in    1       clk_core   hit beat valid
hit_ready      out   1       clk_core   hit beat accepted
hit_last       in    1       clk_core   last beat of an event
hit_data       in    64      clk_core   two hits, first in [31:0]
win_valid      in    1       clk_core   window word valid
win_ready      out   1       clk_core   window word accepted
win_data       in    32      clk_core   window word
seed_valid     out   1       clk_core   seed or trailer word valid
seed_ready     in    1       clk_core   seed word accepted
seed_data      out   64      clk_core   seed or trailer word
ahb_hsel       in    1       hclk       AHB-Lite slave select
ahb_haddr      in    12      hclk       byte address
ahb_htrans     in    2       hclk       transfer type
ahb_hwrite     in    1       hclk       write transfer
ahb_hsize      in    3       hclk       transfer size
ahb_hburst     in    3       hclk       burst type (not used)
ahb_hprot      in    4       hclk       protection (not used)
ahb_hmastlock  in    1       hclk       locked transfer (not used)
ahb_hready     in    1       hclk       previous transfer complete
ahb_hwdata     in    32      hclk       write data
ahb_hreadyout  out   1       hclk       always high
ahb_hresp      out   1       hclk       always OKAY (low)
ahb_hrdata     out   32      hclk       read data
scan_en        in    1       both       scan shift enable
scan_mode      in    1       both       scan test mode
scan_in        in    18      both       scan chain inputs
scan_out       out   18      both       scan chain outputs, low unless scan_mode
============== ===== ======= ========== =============================================

2.2 Timing budgets
------------------

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's registers. The minimum delay outside is 0 ns
in every case. Inputs are driven by an sg13g2_buf_4 and every output drives
20 fF.

=================== ========== =========== ============
Interface           Clock      Input (ns)  Output (ns)
=================== ========== =========== ============
hit\_               clk_core   4.0         4.0
win\_               clk_core   4.4         4.4
seed\_              clk_core   3.2         3.2
ahb\_               hclk       9.0         9.0
every port, shift   both       20.0        20.0
=================== ========== =========== ============

2.3 Pin order
-------------

Every pin is on the south edge. The order, west to east, is the neighbours'
order: the scan inputs, the hit input, the AHB-Lite port with hclk and
hresetn, clk_core with rst_core_n, the seed output, the window input and the
scan outputs. Within an interface the handshake pins come first and data bits
ascend eastward. The pin-placement script reads the list below, one pin or
bus per line.

.. pin-order-begin

::

    scan_in[0:17]
    hit_valid
    hit_ready
    hit_last
    hit_data[0:63]
    ahb_hsel
    ahb_htrans[0:1]
    ahb_hwrite
    ahb_hready
    ahb_hreadyout
    ahb_hresp
    ahb_hmastlock
    ahb_hsize[0:2]
    ahb_hburst[0:2]
    ahb_hprot[0:3]
    ahb_haddr[0:11]
    ahb_hwdata[0:31]
    ahb_hrdata[0:31]
    hclk
    hresetn
    clk_core
    rst_core_n
    seed_valid
    seed_ready
    seed_data[0:63]
    win_valid
    win_ready
    win_data[0:31]
    scan_en
    scan_mode
    scan_out[0:17]

.. pin-order-end

3 Data formats
==============

3.1 Hit
-------

A hit is 32 bits. A hit beat carries two hits, the first in hit_data[31:0]
and the second in hit_data[63:32]. The layers are numbered 1 to 3 from the
beam outwards.

========= ======= ================================================
Bits      Field   Meaning
========= ======= ================================================
[31:30]   layer   0, 1, 2 for layers 1, 2, 3; 3 marks an empty slot
[29:18]   phi     unsigned, 4096 counts to the turn
[17:6]    z       signed two's complement, -2048 to 2047
[5:0]     charge  carried, not used by the seeding
========= ======= ================================================

hit_last marks the last beat of an event. The other bits of an empty slot are
ignored. A beat may carry two empty slots, so an event with no hits is a
single beat with hit_last set.

3.2 Bins and hit addresses
--------------------------

Hits are binned by phi and z. The z bin of a hit is ``zbin = (z + 2048) >> 10``
(0 to 3). Layers 1 and 2 have 64 bins, ``bin = {phi[11:8], zbin}``. Layer 3
has 128 bins, ``bin = {phi[11:7], zbin}``. Each bin holds 16 slots, filled in
arrival order: the hits of a beat in the order [31:0] then [63:32], and beats
in order. The hit address is ``{bin, slot}``: 10 bits on layers 1 and 2 and 11
bits on layer 3. A hit for a bin whose 16 slots are taken is dropped and
counted in the event's trailer.

3.3 Window
----------

A window word names one rectangle of bins on layer 1 and one on layer 2.

========= ============ =====================================================
Bits      Field        Meaning
========= ============ =====================================================
[3:0]     l1_phi_first first layer-1 phi bin
[7:4]     l1_phi_last  last layer-1 phi bin
[9:8]     l1_z_first   first layer-1 z bin
[11:10]   l1_z_last    last layer-1 z bin
[15:12]   l2_phi_first first layer-2 phi bin
[19:16]   l2_phi_last  last layer-2 phi bin
[21:20]   l2_z_first   first layer-2 z bin
[23:22]   l2_z_last    last layer-2 z bin
[30:24]   reserved     ignored
[31]      last         last window of the event
========= ============ =====================================================

The phi range runs upward from first to last and wraps from 15 to 0, so it
holds ``((last - first) mod 16) + 1`` phi bins. The z range holds z_first to
z_last and is empty when z_last is less than z_first. The window's inner hits
are every layer-1 hit in its layer-1 bins, and its second-layer hits are every
layer-2 hit in its layer-2 bins. A window whose z range is empty on either layer
has no pairs, and an event whose windows have no pairs still sends its
trailer, with a seed count of zero. Every event has at least one window, since
the event's window stream ends with a word whose last bit is set.

3.4 Seed and trailer
--------------------

seed_data carries either a seed (bit 63 low) or a trailer (bit 63 high).

========= ======== ============================================
Bits      Field    Meaning
========= ======== ============================================
[63]      kind     0 for a seed
[62:53]   addr1    layer-1 hit address {bin, slot}
[52:43]   addr2    layer-2 hit address {bin, slot}
[42:32]   addr3    layer-3 hit address {bin, slot}
[31:20]   z0       beamline z of the doublet, signed
[19:8]    phi      phi of the layer-1 hit
[7:0]     bend     phi difference of the doublet, signed
========= ======== ============================================

The trailer follows the last seed of its event.

========= ========= =====================================================
Bits      Field     Meaning
========= ========= =====================================================
[63]      kind      1 for a trailer
[62]      overflow  at least one hit of the event was dropped
[61]      truncated the event sent more seeds than the seeds field holds
[60:48]   reserved  zero
[47:32]   event     event number, modulo 65536
[31:16]   seeds     seeds of the event, saturating at 65535
[15:0]    dropped   hits dropped for a full bin, saturating at 65535
========= ========= =====================================================

The seed count is the number of seeds accepted on seed_data since the
previous trailer was accepted, held at 65535. The truncated bit is set when
a seed is accepted while that count stands at 65535, so an event of 65,535
seeds sends seeds 65535 with truncated clear, and an event of 65,536 seeds or
more sends seeds 65535 with truncated set. The count and the bit clear when
the trailer is accepted, so every event starts with both clear; the seed
reset and rst_core_n clear them too. Revision 1 has no truncated bit (section
11).

4 Seeding
=========

4.1 Doublet cuts and extrapolation
----------------------------------

Every pair of an inner hit (phi1, z1) and a second-layer hit (phi2, z2) of a
window is tested. All arithmetic is on integers, ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), and ``wrap(x)`` is x modulo 4096
read as a signed 12-bit number.

.. code-block:: text

    dphi = wrap(phi2 - phi1)
    dz   = z2 - z1
    z0   = z1 - ((K0 * dz) >>> 10)
    phi3 = (phi2 + ((K1 * dphi) >>> 10)) mod 4096
    z3   = z2 + ((K2 * dz) >>> 10)

The pair is a doublet when ``|dphi| <= DPHI_MAX`` and ``ZLUM_LO <= z0 <= ZLUM_HI``.
The seed fields of a doublet are z0 (its low 12 bits), phi = phi1 and
bend = dphi (its low 8 bits). K0, K1 and K2 are unsigned 12-bit ratios with 10
fraction bits. Every value is computed exactly: z0 and z3 need 16 bits signed
and the cuts compare the full values. No pair passes when ZLUM_LO is greater
than ZLUM_HI.

4.2 Layer-3 search
------------------

A layer-3 hit (phi, z) matches a doublet when ``|wrap(phi - phi3)| <= PHI_TOL``
and ``|z - z3| <= Z_TOL``. A seed is emitted for every matching layer-3 hit
stored for the event, once for each doublet that it matches. Hits dropped for
a full bin are never paired or matched.

To find them, the block reads every slot in use of the layer-3 bins that the
predicted window overlaps. The phi bins are ``((phi3 - PHI_TOL) mod 4096) >> 7``
and ``((phi3 + PHI_TOL) mod 4096) >> 7``, which are equal or adjacent (modulo
32) because PHI_TOL is at most 64. The z bins are the z bins of
``max(z3 - Z_TOL, -2048)`` and ``min(z3 + Z_TOL, 2047)``, which are equal or
adjacent because Z_TOL is at most 511. A window that lies wholly below
z = -2048 or wholly above z = 2047 overlaps no bin. Each read is one
layer-3 read in the throughput figures below.

4.3 Order
---------

Seeds leave in window order: every seed of window w leaves before any seed of
window w + 1 of the same event, and the trailer of an event leaves after its
last seed and before the first seed of the next event. The order of seeds
within a window is free. A seed that two windows produce (overlapping windows)
is emitted once for each.

4.4 Invariants
--------------

The following hold for every word on seed_data.

* The z0 of each seed lies within [ZLUM_LO, ZLUM_HI] of the configuration in
  force for its event.
* The layer-3 hit of each seed lies within the predicted window of its
  doublet.
* Seeds leave in window order (section 4.3).
* seed_valid is low while the seeder is off, resetting or restarting.

4.5 Throughput
--------------

Event time is the interval between the trailers of consecutive events in a
sustained stream, in clk_core cycles. For the reference event of the
implementation plan (40 windows, each with 16 inner and 32 second-layer hits)
every event must take at most 31,200 / LANES cycles: 6,240 at five lanes and
5,200 at six. The reference event is the test case ``reference``. Its pairs
pass the doublet cuts one in eight, each predicted window holds about one
layer-3 hit, and the layer-3 bins that a predicted window overlaps hold about
six hits, so that a window gives about 64 seeds and 380 layer-3 reads. The
test cases ``tracks``, ``half_tracks`` and ``quarter_tracks`` hold events of
the same statistics whose doublets come from tracks: four on every inner hit
in ``tracks``, eight on half the inner hits in ``half_tracks``, and sixteen
on a quarter of them in ``quarter_tracks``. They are held to the same
bound. The hit port takes one beat a cycle while the block has room, the window port one word a
cycle while fewer than four words wait for the sequencer, and the seed port
delivers one word a cycle while seed_ready is high.

5 Registers
===========

5.1 Bus behaviour
-----------------

The AHB-Lite slave has no wait states: ahb_hreadyout is always high and
ahb_hresp is always OKAY. Every register is 32 bits wide and word aligned.
A transfer of any size reads or writes the whole word, and ahb_haddr[1:0] is
ignored. A read of an unmapped address returns zero. Bits outside the fields,
and CLEAR, read as zero. A write to an unmapped address or to a read-only
field has no effect. Read data of a register follows a write to the
same register in the next transfer.

5.2 Register map
----------------

The registers are listed below. Reset values apply on hresetn.

======= ========= ====== ===========================================================
Offset  Name      Access Fields (reset value)
======= ========= ====== ===========================================================
0x000   ID        RO     [31:0] 0x5452_5302 (revision 1: 0x5452_5301, six-lane
                         derivative: 0x5452_5361)
0x004   CONFIG0   RW     [11:0] K0 (0x400), [27:16] K1 (0x400)
0x008   CONFIG1   RW     [11:0] K2 (0x400), [22:16] DPHI_MAX (64)
0x00C   CONFIG2   RW     [11:0] ZLUM_LO (-200), [27:16] ZLUM_HI (200), signed
0x010   CONFIG3   RW     [6:0] PHI_TOL (16), [24:16] Z_TOL (64); a PHI_TOL
                         above 64 is stored as 64
0x014   APPLY     RW     write [0] = 1: apply; read [0] busy, [1] configuration
                         loaded in the seeder
0x018   COMMAND   RW     write one bit: [0] power down, [1] forced power down,
                         [2] power up, [3] soft reset, [4] start BIST;
                         read [0] busy
0x01C   STATUS    RO     [2:0] power state, [4] cut, [5] BIST running,
                         [6] BIST done, [7] BIST pass, [31:16] BIST fail per macro
0x020   EVENTS    RO     [15:0] next trailer event number, [31:16] events begun on
                         the hit port
0x024   CLEAR     WO     write [0] = 1: clear the cut flag
======= ========= ====== ===========================================================

The power states are listed below.

====== ============ ==============================================================
Code   State        Meaning
====== ============ ==============================================================
0      ON           seeder on, ports open
1      DRAINING     power down requested, ports closing at the stop event
2      OFF          clamps set, seed reset held, seed clock stopped, safe to remove
3      RESTARTING   seed reset held for 16 cycles, then configuration reload
====== ============ ==============================================================

A read of STATUS or EVENTS shows the clk_core logic as it stood in one
cycle, at most 16 hclk cycles before the read. The cut flag falls within 12
hclk cycles of a write to CLEAR, a CLEAR still in flight included.

5.3 Configuration apply
-----------------------

Writes to CONFIG0 to CONFIG3 do not reach the seeder. A write of 1 to APPLY
copies the four registers into a staging set and sets busy. The staging set is
carried to the seeder by a four-phase request and acknowledge, and busy falls
when the handshake is complete. An APPLY write while busy is ignored. A write to
a CONFIG register in any transfer after the APPLY write, including the next
one, is not part of that apply. The seeder takes the new set only between
events: the next event whose first window has not yet been dealt out uses it,
and every seed of an event is formed with one configuration.

The staging set is kept until the next apply. After its own reset, a soft
reset or a power-up, the seeder requests a reload and the staging set is sent
again. The reload does not show as busy. An apply written while a reload is
in flight copies the registers at once and is sent when the reload ends, so
the set that the seeder holds last is the applied one. An apply written while
the block is OFF stays busy until the seeder takes it after the power up. The
seeder accepts no
hit and no window until it holds a configuration. APPLY [1] reads 1 while the
seeder holds one, and shows the seeder as it stood at most two hclk cycles
before the end of the read.

5.4 Commands
------------

A write to COMMAND with exactly one of bits [4:0] set issues that command and
sets busy until the clk_core logic has taken it. A write while busy, or with
more or fewer than one of bits [4:0] set, is ignored. Bits [31:5] are
ignored. A power-down command outside ON, a forced power down or a soft reset
in OFF, a power-up outside OFF, and a BIST start outside ON are ignored. A
BIST start during a BIST is ignored. A power down during a BIST reads
DRAINING at once and enters OFF after the test, whose result is then lost.

6 Power control
===============

6.1 Event counts
----------------

The always-on strip counts events at both input ports. An event is begun on a
port when its first beat or word is accepted, and completed when the beat with
hit_last, or the window word with last set, is accepted. The latest event
begun on either port is the stop event of a power-down and the restart point
after a cut. The counts are cleared only by rst_core_n.

6.2 Orderly power down
----------------------

The power-down command is taken in ON. The stop event is the latest event
begun on either port, or the last completed one if neither port is inside an
event. Each port stays open until it completes the stop event and then holds
ready low. The state reads DRAINING until the trailer of the stop event has
left on seed_data and both port stages are empty. The block then sets the
clamps, asserts the seed reset, stops the seed clock and enters OFF. If every
event begun has sent its trailer or was lost to a cut, the block enters OFF
once both port stages are empty. No accepted hit or window is lost, and every
event begun on either port ends with its trailer.

A port that has completed the stop event accepts nothing more. A hit source
that is an event ahead of the window source is therefore served to the end of
that event, and the window port stays open until the windows of that event
have been taken.

6.3 Forced power down and soft reset
------------------------------------

A forced power down is taken in ON, DRAINING or RESTARTING. It empties both input port
stages and the output stage at once, sets the clamps, asserts the seed reset,
stops the seed clock, sets the cut flag and enters OFF. seed_valid can fall
without a transfer in that cycle. The events begun but not sent are lost.

A soft reset does the same and then restarts at once as in section 6.4.

After a forced power down or a soft reset, each input port accepts and discards
beats until it has completed the latest event begun on either port before the
cut. The first event seeded afterwards is the next one on both ports, and its
trailer carries its number in the port count, so the numbers of the lost events
are skipped. Hits and windows of different events are never paired.

6.4 Power up
------------

The power-up command is taken in OFF, after the board has restored VDD_SEED.
The block starts the seed clock, holds the seed reset for 16 clk_core cycles
(RESTARTING), releases the clamps and enters ON. The seeder then requests its
configuration (section 5.3) and takes the reload only with the clamps
released, so its acknowledge and loaded flag reach the registers unclamped.
hit_ready and win_ready stay low from the clamp release until the seeder holds
the reloaded set. A read of APPLY [1] as 0 that ends at time t therefore means
that neither was high at any clk_core edge from the release up to two hclk
cycles before t. The restart after rst_core_n follows the same rule.

While the seeder is OFF or RESTARTING, seed_valid, hit_ready and win_ready are
low and the registers work normally.

7 Resets
========

7.1 Effect of each reset
------------------------

Each reset is asserted asynchronously and released through a synchronizer in
its own clock domain. No port accepts a transfer while the logic behind it is
in reset: hit_ready, win_ready and seed_valid are low during rst_core_n and
during the seed reset, and the register slave ignores every transfer (writes
have no effect and reads return zero) during hresetn.

============== ========= =============================================================
Reset          Length    Effect
============== ========= =============================================================
rst_core_n     4 cycles  clears the clk_core logic of the strip (port stages, event
               clk_core  counts, power control, status) and the seeder. The power
                         control then restarts the seeder as in section 6.4, without a
                         command. The event count and numbering restart at 0. STATUS
                         and EVENTS read zero until the first snapshot after the
                         reset. The registers keep their values and the staging set is
                         sent again on the seeder's request. A command in flight is
                         taken once.
hresetn        4 cycles  clears the registers and the staging set to their reset
               hclk      values and ends any apply, command or clear handshake. The
                         clk_core logic, the seeder's configuration and the snapshots
                         read in STATUS, EVENTS and APPLY [1] are not changed, and
                         events in flight continue. The seeder can still take the set
                         of an apply that hresetn ended.
seed reset     16 cycles clears the seeder (every unit on VDD_SEED). It is held by the
               clk_core  power control in OFF and RESTARTING and by soft reset. The
                         strip's event counts and the registers are kept.
============== ========= =============================================================

The lengths are minimum assertion times. They cover the two-stage
synchronizers, the pipelines and the handshakes that each reset clears.
After rst_core_n the hit and window sources must restart together at the
start of an event. After hresetn the bus master must wait two hclk cycles
before its first transfer; an access in the first cycle after that is served
normally.

8 Concurrent requests
=====================

Where requests meet on one address or resource the outcome is as below.

========================================= ======================================================
Case                                      Outcome
========================================= ======================================================
Two lanes request one layer-3 bank        round-robin grant among the lanes; the other waits; the
                                          order of seeds within a window is free
Layer-3 read against a buffered write     the read goes first unless the bank's write buffer is
                                          full, in which case the write takes the next cycle; the
                                          two are in different event halves and never conflict
Hit for a full bin                        dropped, counted in the trailer, overflow set
Window for an event not yet binned        waits until the event's hits are binned
Register write during an apply            not part of the apply (section 5.3)
Apply during an event                     taken at the next event boundary (section 5.3)
Power down during a transfer              the transfer completes; section 6.2
Forced power down during a transfer       the word is lost; section 6.3
Command while a command is busy           ignored (section 5.4)
CLEAR against a cut                       either order; the flag ends set or clear
BIST start during traffic                 each input port closes at the stop event (section 6.2),
                                          BIST waits until the seeder is idle
========================================= ======================================================

9 Memory BIST
=============

The start-BIST command closes each input port at the stop event (section
6.2), waits until every accepted event has sent its trailer, and runs March C-
on all sixteen SRAMs at once through their BIST ports. STATUS [5] reads 1 from
the command until the test ends. Then [6] shows BIST done, [7] BIST pass when
no macro failed, and [31:16] one fail bit per macro: bits [19:16] for the
layer-1 banks 0 to 3, [23:20] for the layer-2 banks and [31:24] for the
layer-3 banks 0 to 7. [6], [7] and [31:16] keep the previous result until
March C- starts, and [5] and [6] can read 1 together in the test's last cycle.
The ports then open again. BIST overwrites the memory
contents, which hold no state between events. A BIST takes
about 10 x 512 + 64 clk_core cycles.

10 Scan
=======

The block has 18 scan chains, each within one clock and one power domain:
chains 0 to 15 on clk_core in the seeder, chain 16 on clk_core in the strip and
chain 17 on hclk in the strip. scan_en selects shift. While scan_mode is high
the synchronized resets and the seed reset follow the reset pins, the clamps
are open and the seed clock gate is open, so that no flop in a chain can reset
or clamp a chain. scan_out is low while scan_mode is low.

11 Revisions
============

11.1 Revision 5
---------------

Revision 5 (release 1.9) mends a fault of revision 4 and is laid out anew.
Its ports, pin order, timing budgets, formats and register map are those of
revision 4, and its ID register reads the same value. The table below lists
what revision 4 does differently, as the longest trailer intervals of the
testbench's workload run at five lanes.

=================================== =================================== ===============================
Item                                Revision 4                          Revision 5
=================================== =================================== ===============================
Event time of the quarter-track     up to 6,736 cycles, above the       5,422 cycles at most
case (section 4.5)                  bound of 6,240
Event time of the half-track case   5,499 cycles at most                5,233 cycles at most
Event time of the reference case    5,173 cycles at most                5,174 cycles at most
Event time of the track case        5,171 cycles at most                5,164 cycles at most
=================================== =================================== ===============================

Revision 5 meets the bound of section 4.5 on all four cases at every lane
count from 3 to 8.

11.2 Revision 4
---------------

Revision 4 (release 1.7) mends a fault of revision 3 and is laid out anew.
Its ports, pin order, timing budgets, formats and register map are those of
revision 3, and its ID register reads the same value. The table below lists
what revision 3 does differently, as the longest trailer intervals of the
testbench's workload run at five lanes.

=================================== =================================== ===============================
Item                                Revision 3                          Revision 4
=================================== =================================== ===============================
Event time of the half-track case   up to 6,746 cycles, above the       5,499 cycles at most
(section 4.5)                       bound of 6,240
Event time of the reference case    5,200 cycles at most                5,173 cycles at most
Event time of the track case        5,424 cycles at most                5,171 cycles at most
=================================== =================================== ===============================

Revision 4 meets the bound of section 4.5 on all three cases at every lane
count from 3 to 8.

11.3 Revision 3
---------------

Revision 3 (release 1.5) mends three faults of revision 2 and is laid out
anew. Its ports, pin order, timing budgets, formats and register map are
those of revision 2, and its ID register reads the same value. The table
below lists what revision 2 does differently.

=================================== =================================== ===============================
Item                                Revision 2                          Revision 3
=================================== =================================== ===============================
Event time of the reference case    6,113 to 6,298 cycles, above the    5,200 cycles at most
(section 4.5)                       bound of 6,240 in one event
Event time of the track case        up to 6,909 cycles                  5,424 cycles at most
hresetn 3 or 4 clk_core cycles      the seeder can take the register    the seeder keeps the applied
into an apply                       reset values                        set or takes it
First STATUS, EVENTS and APPLY      the first two read zero             every read as section 5.2 and
reads after hresetn                                                     5.3 give it
=================================== =================================== ===============================

The track case holds six events of the reference statistics whose doublets
come from tracks, so that the doublets of one inner hit reach its lane
together. The figures are the longest trailer intervals of the testbench's
workload run at five lanes.

11.4 Revision 2
---------------

Revision 2 (release 1.3) is a change of function in the metal layers of
release 1.2. It adds the truncated bit, trailer bit [61] (section 3.4), and
reads 0x5452_5302 in the ID register. Nothing else changes at the ports or
registers: the pins and their timing budgets, the seeds, the trailer's other
fields and every other register are those of revision 1.

11.5 What reads differently in revision 1
-----------------------------------------

Revision 1 comprises releases 1.0, 1.1 and 1.2.

=============================== ========================== ==========================
Item                            Revision 1                 Revision 2
=============================== ========================== ==========================
ID register [31:0]              0x5452_5301                0x5452_5302
Trailer bit [61]                reserved, zero             truncated (section 3.4)
Trailer reserved field          [61:48]                    [60:48]
Trailer of 65,535 seeds         seeds 65535, bit 61 clear  seeds 65535, bit 61 clear
Trailer of 65,536 seeds or more seeds 65535, bit 61 clear  seeds 65535, bit 61 set
=============================== ========================== ==========================

In revision 1 a receiver cannot tell an event of 65,535 seeds from one of
more: both send seeds 65535 with bit 61 clear. A receiver that serves both
revisions reads the ID register to know whether bit 61 carries the truncated
bit, or takes a trailer with bit 61 set as truncated, since revision 1 never
sets it.

11.6 Six-lane derivative
------------------------

The six-lane derivative (release 1.10) is a block of its own for a chip that
runs at a higher event rate. It has revision 5's function and six doublet
lanes, and it is laid out in its own outline. Its pins, their order on the
south edge and their timing budgets, the clocks, modes, formats and
registers are those of revision 5, and the items below read differently.

=============================== ========================== ==========================
Item                            Revision 5                 Six-lane derivative
=============================== ========================== ==========================
ID register [31:0]              0x5452_5302                0x5452_5361
Doublet lanes                   5                          6
Reference event, bound          6,240 cycles               5,200 cycles
Reference case, longest event   5,174 cycles               3,901 cycles
Track case, longest event       5,164 cycles               3,958 cycles
Half-track case, longest event  5,233 cycles               4,090 cycles
Quarter-track, longest event    5,422 cycles               4,402 cycles
=============================== ========================== ==========================

The bound is 31,200 / LANES cycles (section 4.5), and each measured figure
is the longest trailer interval of the testbench's workload run. The pin
positions along the edge follow the derivative's own outline, as its pin
table in the Woodbridge-TRS integration notes gives them.
