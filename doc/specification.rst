Lamoille-PDAF specification
===========================

``lamoille_pdaf`` collects phase-detection autofocus statistics from a staggered-HDR RAW
stream and sends one phase estimate per focus window and frame to the statistics DMA. It is
one flat ASAP7 block with a single clock, about 52,000 placed cells and nine SRAM macros, and
the ISP places three copies of it, one per sensor pipe. It was signed off at 1.0 GHz (releases
1.0 and 1.1), at 1.1 GHz (release 1.2, the speed grade, and release 1.3) and at 1.2 GHz (release 1.4, the
1.2 GHz grade). The ports, registers and
arithmetic are specified in the Lamoille-PDAF interface and are not repeated here.

Throughput
----------

The block takes one beat of four pixels per cycle, which is 4.0 Gpixel/s at 1.0 GHz (4.4 Gpixel/s
at 1.1 GHz). A 50 MP sensor at 30 fps with two exposures delivers 3.0 Gpixel/s, so at 1.0 GHz 25% of the
cycles are blanking.
A frame of that sensor takes 25 million beats in a frame time of 33.3 million cycles. The
block needs exactly 590 cycles with ``s_axis_tready`` low after each frame at every ``LANES``, and one cycle per
configuration beat, which is a small part of the 8.3 million cycles of blanking.

A beat gives at most one sample, and the windows see at most one sample per cycle.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Work
     - Cycles
   * - Stream input
     - Input register, beat decode, beat counter ``bx``, one line counter per exposure, frame
       state, the two ``s_axis_tready`` registers, configuration write
     - 1
   * - Configuration
     - Shadow and active frame settings, pattern table, gain RAM writes
     - 
   * - Extractor
     - Pattern table lookup, choice of the one masked pixel of the beat, black level subtracted
       and clamped at 0, saturation flag of long-exposure samples
     - 2
   * - Normalizer
     - Gain RAM read at the sample's grid cell, u12 by u2.14 multiply over two stages, rounding
       half up, saturation to u14
     - 4
   * - Broadcast
     - The sample (value, ``x``, ``y``, exposure, side, saturation) registered once for each of
       the eight windows
     - 1
   * - Window (8)
     - Window match and bin index, read-modify-write of the window's bin RAM, forwarding to the
       next update of the same bin, sample count
     - 3
   * - Readout
     - Slot sequencer, bin RAM read and clear, scaling to u16 profiles, saturation totals,
       frame-result set
     - 3
   * - Correlator (2)
     - ``LANES`` lanes each for the long and the short exposure, each lane a saturating u24 sum
       of absolute differences
     - 64 a window
   * - Estimator
     - Blend, minimum, parabolic fit, phase, defocus, confidence and flags
     - about ``LANES`` + 21 a window
   * - Record output
     - Two-entry skid buffer to ``m_axis`` with a registered full flag, which is the stall
     - 1

The front end is the stream input, extractor, normalizer and broadcast. It is 8 stages deep.
The windows, readout, correlators, estimator and record output form the statistics unit.

Memories
--------

Each macro sits behind a wrapper module. Each clock pin of a macro has a clock gate of its own in
the wrapper, enabled in the cycles with an access on that port: the bin RAM's read clock by its
read enable, its write clock by its write enable, and the gain RAM's clock by a read or a write
(section Power). In release 1.0 all three were on the ungated block clock.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 30 28

   * - Memory
     - Macro
     - Count
     - Contents
     - Ports used
   * - Gain RAM
     - ``fakeram7_256x32``, single port, 8.36 x 42.0 um
     - 1
     - Left and right gains (u2.14) of the 192 grid cells
     - Written by configuration beats between frames, read for a sample whose cell differs from the last read's
       (release 1.5; once per sample before)
   * - Bin RAM
     - ``fakeregfile_128x64``, one read and one write port, 8.36 x 33.6 um
     - 8
     - 64 bins per exposure of one window
     - Read and written at up to one sample per cycle during a frame, read and cleared after it

.. list-table::
   :header-rows: 1

   * - Memory
     - Address
     - Bits
     - Field
   * - Gain RAM
     - cell ``i`` (0 to 191)
     - 15:0
     - left gain
   * - 
     - 
     - 31:16
     - right gain
   * - Bin RAM
     - ``64 e + b`` (exposure ``e``, 1 for short, and bin ``b``)
     - 23:0
     - left sum (u24)
   * - 
     - 
     - 47:24
     - right sum (u24)
   * - 
     - 
     - 63:48
     - saturation count (u16)

The read data of both macros comes from a register in the macro and is valid 218 ps after the
clock. It is undefined after a cycle without a read. Inputs need 50 ps of setup. These figures
come from a typical-only Liberty view, and the timing figures that rest on them are
estimates. The kit's simulation models of both macros cannot be used (the register file
model has other ports, and the single-port model merges a write into the old word and drives
X while ``ce_in`` is low), and the project writes its own. The result of a read and a write of
one address at the same edge is not relied on. With a gated clock the models keep their read
data in a cycle without an access, while the kit promises nothing then; the design uses the
read data only in the cycle after a read, and an own check runs every bench run with the data
driven unknown from each edge that ends a cycle without a read.

Data path
---------

Front end
~~~~~~~~~

The front end advances on one enable, the registered accepted-beat flag. The accepted-beat
flag also enters the first stage as its valid bit, and each stage carries a valid bit with
its sample. A held stage thus cannot present its sample twice. After an end-of-frame beat the
enable is forced on until the front end has drained. The drain moves bubbles (valid low) and
does not load the input register again. The valid and end-of-frame bits move on the enable; a
stage's data registers load only when a sample moves into the stage (the enable and the valid
bit of the stage before), so a bubble leaves them as they were (section Power, change P6).

A configuration beat is decoded from the input register. Frame settings go to the shadow
registers and are copied to the active set by a start-of-frame beat, in time for the pixels
of that beat. The pattern table and the gain RAM are written in place. A gain RAM write is
complete before a pixel beat taken in the next cycle reads the RAM. The shadow set is clocked
only by a configuration write, the active set only by a start of frame and the pattern table
only by a pattern write, each also in reset (change P5).

Gain RAM read
~~~~~~~~~~~~~

The gain RAM is read only when its stage advances with a valid sample whose cell differs from the
cell of the last read (change R1, release 1.5), and its clock runs only in cycles with a read or a
write (change P4). A gain write and reset drop the held cell, so the next sample reads. The macro output is not
kept across a cycle without a read (the kit's behaviour; with the clock gated it holds in
practice, which the design does not rely on), and its data is held as follows. An ungated
holding register loads the RAM output only in the cycle right after a read. The gain register
of the multiply stage loads on the front-end enable, from the RAM output when a read happened
in the cycle before, and otherwise from the holding register, which then holds the word of the
sample's own cell. With a gap in ``s_axis_tvalid`` at any point, each sample is still multiplied by
the gain of its cell.

Windows
~~~~~~~

The broadcast stage holds one copy of the sample for each window. The windows run free on the
ungated clock, with a valid bit on each of their three stages, and take a sample only in the
cycle after the broadcast stage advanced with its valid bit set. A gap in ``s_axis_tvalid``
can only space two samples further apart in a window, not closer.

The first stage matches the sample against the window's settings in the active set, which hold
still through a frame, and forms the bin address (change R3, release 1.5).
The second reads the bin RAM. In the third, the read data, or the forwarded word, is added to
the sample's field, saturated at the field's largest value and written back. Each RAM port's
clock runs only in the cycles with an access on that port: a clock gate in the RAM wrapper
takes the port's own enable (changes P1 and P2).

Two samples of one bin in consecutive cycles are the case the RAM can't serve, because the
second read is made at the edge that writes the first sum. The last written word is kept
in a register, and the adder takes that register instead of the read data whenever the
read address equals the address written at the same edge. The address compare is made a cycle
early and registered to keep it off the loop. Two updates of one bin further apart need no
forwarding because the write is complete before the second read. An update that takes the
forwarded word makes no read, since its read data would not be used (change P3); the same
compare decides both, and the RAM's data and the forward are as before. From release 1.5 the
same compare also drops the write of a sum that the next update of its bin takes from the
forward register, since that update writes its own sum at the next edge (change R2), and the
forward register is clocked only in cycles with a sum (change R4). The last update of a run of
one bin always writes, so the RAM holds every sum before readout.

Each window also counts its samples of both exposures (u16, saturating).

Readout
~~~~~~~

Readout runs in nine slots of 64 cycles. In slot ``s`` the long array correlates window ``s``
(for ``s`` up to 7) and the short array window ``s - 1`` (from ``s = 1``). Each bin RAM is
read in two consecutive slots, long bins 0 to 63 and then short bins 0 to 63, and each bin
is written with zero behind its read. The scaler forms the u16 profiles and the
long-exposure saturation total of each window with the frame-result settings. A read in
flight when a stall takes effect is held in a register at the RAM output.

Correlator
~~~~~~~~~~

Lane ``k`` of an array tests the shift ``d = k - LANES/2``. One read gives the left and the
right sum of one bin. The right value enters lane ``LANES - 1`` and moves one lane toward lane
0 at each step. At step ``t`` lane ``k`` holds ``Rp[t - LANES + 1 + k]``. The left value is
delayed by ``LANES/2 - 1`` steps and then broadcast to all lanes, and at step ``t`` it is
``Lp[t - LANES/2 + 1]``. Lane ``k`` thus compares ``Lp[b]`` with ``Rp[b + d]``. The lanes add
only on steps ``LANES - 1`` to 62, which are the bins ``LANES/2`` to ``63 - LANES/2`` of the
sum in the interface specification, and the slot stays 64 cycles. The left delay is
``LANES/2 - 2`` registers followed by the broadcast register, and each group of eight lanes gets
its own copy of that register. Each lane registers ``|Lp - Rp|`` before its saturating add, so
that the add is a plain 24-bit sum, and the lane's clear and add controls lag the read steps by
one cycle to match.

Estimator
~~~~~~~~~

The estimator takes a window once both of its arrays are done. It walks the lanes one per
cycle, forms the blended curve value in two stages (each weighted sum, then their sum; release 1.4) and keeps the least and greatest values, the index of the
least and the curve values on either side of it. It then forms the fit offset and the
confidence with restoring dividers, the phase and the defocus, and the flags; the search-edge flag is
the registered ``at_edge`` of the fit's first stage masked by the registered ``flat`` (release 1.3). A window takes
about ``LANES + 21`` cycles (``LANES + 20`` up to release 1.3). This fits in one 64-cycle slot for all accepted values of
``LANES``, and the estimator keeps pace with the arrays. It holds the long results of two
windows and the short results of one.

Two saturations in the interface specification can't act on legal inputs and are kept as
specified: the u14 saturation of the normalizer (4095 times the largest gain rounds to 16380)
and the u24 saturation of a lane (at most 40 terms of 65535). Coverage excludes their arms for
that reason.

Frame timing and flow control
-----------------------------

``s_axis_tready`` is high through a frame and falls at the edge that takes the end-of-frame
beat. Both of its registers (one at the east edge for the port, one at the west for the accept
logic) decode ``s_axis_tvalid``, ``s_axis_tuser[1]``, ``s_axis_tuser[3]`` and the frame state
from the pins, not from the input register. No beat is taken in the cycle after an end of
frame, and no skid register is needed.

The end-of-frame beat's sample slot leaves the broadcast stage after the front end has
drained, and the window pipelines are empty three cycles later. Readout then starts as soon as
all records of the previous frame have been delivered. At readout start the frame settings
that readout and estimation use (exposure ratio, scale and blend shifts, flat threshold,
window enables and conversion gains) and the eight sample counts are copied into the
frame-result set, which is clocked only then (change R5, release 1.5), and the counts are cleared.
Readout and the estimator read only that set.
A configuration beat or a new frame cannot change the records of a frame already taken.
When all bins have been read and cleared, ``s_axis_tready`` rises in the next cycle.

A low ``m_axis_tready`` fills the record skid buffer. Its registered full flag then stalls
readout, both arrays and the estimator together, and ``s_axis_tready`` stays low for as long
as the readout is held. A frame that ends while the previous frame's records are still
waiting has its readout delayed until they are delivered.

Latency
-------

The interface specification allows 800 cycles from the end-of-frame beat to the last record
of the frame with ``m_axis_tready`` high.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at ``LANES`` = 32
     - Cycles at ``LANES`` = 40
   * - Front end drain
     - about 8
     - about 8
   * - Window pipeline
     - 3
     - 3
   * - Nine readout slots
     - 576
     - 576
   * - Scaler and array pipeline
     - about 4
     - about 4
   * - Estimator on window 7 (``LANES`` + 21)
     - 53
     - 61
   * - Record output
     - 2
     - 2
   * - Total
     - 646
     - 654

When readout starts at once and ``m_axis_tready`` stays high, the last record comes exactly 614 + ``LANES``
cycles after the end-of-frame beat (638, 646 and 654 cycles at ``LANES`` = 24, 32 and 40), so the margin to
800 cycles is 146 to 162 cycles.

Clocking, reset and test
------------------------

``clk`` is the only clock. One tree serves all registers and the clock pins of the nine
macros. Clock gates are ICG cells behind a wrapper module whose test enable is ``scan_en``.
The control banks of the front end are gated by the front-end enable, its data banks by the
enable and their stage's valid bit, the configuration sets and the pattern table by their writes,
the frame-result set by readout start, each window's forward register by its sums, and the lane
arrays and the estimator by the stall. Each RAM clock pin has a clock gate of its own
in the RAM wrapper, enabled by that port's access (17 gates; section Power). The front-end enable
and the stall each come from a register that is copied once per unit (four front-end copies, five
stall copies), and the copies are kept through synthesis. Each copy then drives a
few tens of clock gates in its unit and meets timing in one cycle with no exception.

The clock tree is built for the registers alone. It uses LVT buffers from BUFx4 to BUFx16f
under a BUFx24 root, with its wires estimated on M5, a 30 ps skew bound and a 60 ps slew bound at
the registers. The tree builder balances the clock gates' branches against the ungated tree at SS. From
release 1.6 each register clock gate then takes its master (ICGx1 to ICGx8DC, LVT or SLVT) so that its branch
stays within 6 ps of the free tree's mean arrival at SS and gives the best worst hold at FF into and out of its
registers, up to 14 ps; among equals the branch nearest the free tree at both corners wins (change V2, section
Views for the top). The gate is then held against resizing. RVT gates are left out, since their own minimum
low pulse would set the block's clock pulse width.

The clock gates of the nine RAMs are taken off the clock net while the tree is built. Each RAM's gates are then
placed beside its clock pins and fed from the nearest leaf buffer's input net or a net up to four levels above
it. A bin RAM's read and write gates hang on that net through one BUFx6f of their own beside them, so that the
read and write clocks share every pin down to that buffer and part only at the two gates. The taps and gate
sizes are ICGx4 to ICGx8DC in LVT and ICGx6p67DC and ICGx8DC in SLVT, with a slew of at most 60 ps at the RAM's
pins. A bin RAM takes, of those whose worst hold at its write data at FF with no delay cell is at least 14 ps,
the one with the latest arrival (change V3), so that its clocks run ahead of the window's forward, addend and
select registers (section Views for the top, Clock plan of the accumulate loop). The gain RAM takes, of those
within 6 ps of the registers' mean arrival at SS, the one with the shortest gate delay. Among equal choices
the shortest gate delay wins, because the on-chip variation between a bin RAM's twin gates, which the
accumulate loop from the read clock to the write clock carries, grows with that delay.

On the routed design the flow's last stage first measures the spread of the late arrivals at the registers at
SS, and where it exceeds 28 ps (the tree's bound less 2 ps for the repair that follows) each LVT leaf
buffer that clocks a register below the latest arrival less 28 ps takes its RVT twin, which has the same
footprint and pins, so no wire changes. Where those leaves are all RVT already, the stage goes up the tree: the
nearest LVT buffer above an early register takes its RVT twin if every register below it arrives at least 12 ps
before the latest (the most that one swap has moved a leaf's registers), and the nearest LVT buffer above a
register later than the earliest arrival plus 28 ps takes its SLVT twin if every register below it arrives at
least 12 ps after the earliest. The stage's setup and hold repair comes after the swap (release 1.5),
since a swapped leaf moves the hold of the paths that it clocks. Hold repair in every stage holds the
accumulate loop's nets, and gives a forward register's scan link that still misses a buffer of its own off the
loop (change V4). Skew and insertion delay at SS and FF are reported by the clock report of
the flow, and the run record of the routed design holds them.

Reset is synchronous and active low. Its behaviour at the ports is given in the interface
specification (section Reset). ``rst_n`` is registered once at the root of the reset tree,
and each unit takes a registered copy of it for its control registers. Data registers have no
reset. Both ``s_axis_tready`` registers, the accepted-beat flag, ``m_axis_tvalid`` and
``m_axis_tlast`` take ``rst_n`` straight from the pin instead, and act from the first edge at which reset is
sampled. The units' copies reach the statistics unit three edges after the pin, so the ready registers wait
for the whole reset tree before they rise, and the record output holds off loading ``m_axis_tvalid`` from the
first edge of reset to the third edge after the last, where every copy is low. A reset of any length, one edge
included, then lets out no record that was in flight. Reset is ORed into the enable of each clock gate whose bank holds reset flops,
because a gated bank must be reset even while its enable or the stall is low. After reset the
statistics unit clears all 128 words of each bin RAM, and ``s_axis_tready`` rises in the
cycle after the clear ends.

Every flop becomes an SDFH scan flop. The flops are stitched into 16 chains by placement,
from ``scan_in`` on the west edge to ``scan_out`` on the east. A chain holds 779 or 780 flops
(release 1.2; 784 or 785 in release 1.4, about 756 in release 1.5), and one load takes under 8 us
at the 100 MHz shift clock. ``scan_out`` is tied low in the RTL and connected when the chains are
stitched. The macros are not in the chains. From release 1.5 the flow orders each chain again
once the clock tree is built, by leaf buffer (change F1, section Power and area recovery), so that
neighbours in a chain share a leaf wherever they can and the shift paths need few delay cells.

Timing budget
-------------

The values below are those of release 1.2, the 1.1 GHz speed grade; release 1.0 and 1.1 ran at 1000 ps,
with 91 ps more inside the block on each port path (section Speed grade).

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ps)
   * - Period (shift mode 10,000)
     - 909
   * - Setup uncertainty (hold 8)
     - 30
   * - Derates, early and late, on cells and nets
     - 5%
   * - Derates on the SRAMs
     - 10%
   * - Input delay of the stream inputs, ``rst_n`` and ``scan_in``
     - 450, leaving 429 to the first register
   * - Input delay of ``m_axis_tready``
     - 550, leaving 329 to its register
   * - Output delay of ``m_axis_*``, ``s_axis_tready`` and ``scan_out``
     - 550, leaving 329 from the clock

In shift mode each port has 4000 ps outside the block, ``scan_en`` included, which the func mode
holds low. Hold is met at the fast corner as well, with the same 8 ps uncertainty.

Two port paths cross the die. ``m_axis_tready`` enters on the west edge and reaches the record
output at the east edge within 329 ps. The east ``s_axis_tready`` register decodes inputs from
west pins, and its decode and the wire across the die share the 429 ps input budget.

The accumulate loop can't be pipelined away, because the next update of a bin needs the sum
just written. It runs from the registered read data of the bin RAM through the forward mux and
a saturating 24-bit add to the write data of the same RAM. Its budget at 909 ps is in section
Speed grade.

The sample broadcast to the eight windows, the left-value broadcast to the lanes and the enable and
stall copies each get a full cycle from a register. SLVT cells are chosen by synthesis and timing
repair where a path needs them, and for the RAM clock gates where they give the shortest gate delay.
At most 25% of the cells may be SLVT, which the floorplan check holds on the final layout.

Floorplan
---------

Core size
~~~~~~~~~

The core is a 3:2 rectangle, wider than tall, sized for 52% utilization of cells and macros at
the first placement. Before synthesis the cells are estimated from the plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - Scan flops
     - about 11,000
     - 0.36
     - 3,960
   * - Other cells
     - about 41,000
     - 0.09
     - 3,690
   * - Bin RAM, 8.36 x 33.6 um
     - 8
     - 280.896
     - 2,247.168
   * - Gain RAM, 8.36 x 42.0 um
     - 1
     - 351.12
     - 351.12
   * - Total
     - 
     - 
     - 10,248.288

At 52% the core needs 19,708 um2, which at 3:2 is 171.9 x 114.6 um. The core is
about 172 x 115 um (19,780 um2), rounded by the floorplan to whole sites and rows. The first
synthesis replaces this estimate, and the run record of that synthesis holds the measured cell
area and the core size derived from it. The outline is frozen at RTL freeze.

Macros
~~~~~~

Data flows from west to east. Both macro types have all pins on one long side, which faces
west in orientation R0.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Object
     - Place
     - Orientation
   * - Gain RAM
     - Near the west edge at mid-height, beside the normalizer
     - MY, pins facing east
   * - Bin RAMs
     - Upright, in four face-to-face pairs with a 15 um channel between the two RAMs of a pair.
       Two pairs stand against the north core edge and two against the south, each row about
       64 um long
     - West RAM of a pair MY and east RAM R0, with both pin edges facing the channel
   * - Front end
     - West strip, from the input pins to the rows of bin RAMs
     - 
   * - Spine
     - Between the two rows of bin RAMs, about 48 um high (115 um less two RAM heights of
       33.6 um). It carries the sample broadcast to the channels and the readout mux and
       scaler at its east end
     - 
   * - Lane arrays
     - East of the RAM rows, the long array to the north and the short to the south, in rows
       that run east so that the shift chain is neighbour to neighbour
     - 
   * - Estimator and record output
     - East edge
     - 

A pair is 31.7 um wide (two RAMs of 8.36 um and the channel). The channel holds the two
windows' accumulators and room for about five hold buffers at each RAM input. ``m_axis_tready``
runs along the spine from its west pin to the record output.

Pins
~~~~

Input pins are on the west edge and output pins on the east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - ``clk``, ``rst_n``, ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``m_axis_tready``, ``scan_en``, ``scan_in``
     - 74
   * - East
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``, ``scan_out``
     - 83

Routing and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M1 to M7. The macros block M1 to M4 over their area. M7 is vertical
with a 64 nm pitch, and at least a third of its tracks across the die width are kept for the
camera top's buses. They are reserved as routing blockages in four evenly spaced bands of
equal width, and neither signal nor supply metal enters a band.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die width
     - 180.468 um
   * - M7 tracks across the die
     - 2,820
   * - Share of the die width given to the bands, so that more than a third of the tracks stay
       reserved after each band is aligned to the track grid
     - 36%
   * - Band width
     - 254 tracks, 16.256 um
   * - Reserved tracks
     - 1,016 (36.0%)
   * - Band edges from the west die edge
     - 14.400 to 30.656, 59.520 to 75.776, 104.640 to 120.896 and 149.760 to 166.016 um
       (45.12 um apart)

Each band starts on a track. The floorplan script derives the bands the same way from the die
width that it builds, and a check of the project counts the reserved M7 tracks in the final
layout.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The cell rows have M1 and M2 rails. Straps run on M5 (vertical) and M6 (horizontal) over the
whole core, macros included. The M7 straps lie outside the reserved bands and are the block's
power pins. Their pitch is a fifth of the band spacing, and the four pairs of each gap are
centred in it, so that a pair stands just outside each edge of every band. The bin RAMs that
stand under the bands then reach an M7 strap over a few um of M6.

Static drop is limited to 3% per rail at the typical corner, which is 21 mV of 0.7 V on each
of VDD and VSS. The ISP places three copies of the block, and the drop in its grid adds to the
drop in the block's grid. One third of the limit, 7 mV per rail, is kept for the block's
grid from its M7 pins to the cell rails, and two thirds, 14 mV per rail, for the ISP's grid
that feeds the three copies. Each SRAM is taken at 2 mW, and the nine SRAMs draw 18 mW
(about 26 mA at 0.7 V). The power of the logic comes from the activity of the sustained
workload run. The measured drop is in the run record of the routed design.

Power
-----

Release 1.0 was signed off at 78.6 mW on the sustained workload run (``workload``, whole run, 1.0 GHz,
typical corner), of which the sign-off command adds the specification's 2 mW for each of the nine SRAMs
(18 mW). The power report of the release 1.0 run (run 10) splits as follows; the tables come from
``scripts/power_breakdown.py``, which reads the sign-off power report, the workload activity and the RAM
views, and takes each RAM clock pin's internal power as its energy per edge times its transitions.

.. list-table:: Release 1.0 power by unit (run 10)
   :header-rows: 1
   :widths: 60 15

   * - Unit
     - mW
   * - Bin RAMs, eight, with their clock buffers
     - 44.39
   * - Fixed power per SRAM, nine
     - 18.00
   * - Clock tree (register tree)
     - 3.29
   * - Gain RAM with its clock buffer
     - 2.84
   * - Windows (registers and logic beside the bin RAMs)
     - 2.09
   * - Repair buffers, ties and taps at the top level
     - 1.59
   * - Estimator
     - 1.21
   * - Long and short correlator arrays
     - 2.11
   * - Configuration (shadow and active sets)
     - 0.84
   * - Extractor (pattern table included)
     - 0.54
   * - Readout, broadcast, normalizer, scaler, record output, stream input, resets
     - 1.74
   * - Total
     - 78.64

.. list-table:: Release 1.0 power by pin class (run 10)
   :header-rows: 1
   :widths: 60 15

   * - Class
     - mW
   * - RAM clock pins, internal (17 pins at 2.69 mW each, 1.345 pJ per edge, 2e9 edges/s)
     - 45.73
   * - Fixed power per SRAM
     - 18.00
   * - Flops (12,478)
     - 8.36
   * - Clock buffers and inverters
     - 3.54
   * - Other logic
     - 1.59
   * - RAM, other pins, switching and leakage
     - 1.24
   * - Clock gates (29)
     - 0.17
   * - Total
     - 78.64

Three quarters of the measured power is the RAM clock pins, which toggle in every cycle while the RAMs
are accessed in about half of them. Over the workload run (6,985 cycles from the end of reset) the
activity is:

.. list-table:: Access activity of the workload run
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - Cycles, eight windows summed
     - Mean share
   * - Bin RAM read (``ren_in``): an update or a readout read
     - 28,768
     - 51.5%
   * - of which an update whose sum takes the forwarded word, so that its read data is not used
     - 7,680
     - 13.7%
   * - Bin RAM write (``wen_in``): an update or a readout clear
     - 29,792
     - 53.3%
   * - Gain RAM access (``ce_in``): 4,096 reads and 192 writes
     - 4,288 (one RAM)
     - 61.4%
   * - Front-end enable / beats with a sample
     - 4,412 / 4,096 (one unit)
     - 63.2% / 58.6%
   * - Configuration writes / starts of frame / pattern-table writes
     - 288 / 4 / 16
     - 4.1% / 0.06% / 0.2%

The changes, each at its cause, with the saving computed from this activity (a clock pin at 2.69 mW when
it toggles in every cycle):

.. list-table:: Planned power changes
   :header-rows: 1
   :widths: 5 40 15 40

   * - No.
     - Change
     - Saving, mW
     - Timing cost
   * - P1
     - Each bin RAM's read clock behind a clock gate in the RAM wrapper, enabled in the cycles with a read.
       2.69 x (8 - 28,768 / 6,985).
     - 10.4
     - An ICG replaces the RAM's clock buffer in the clock path. The tap and the ICG's size are chosen, as
       the buffer's were, for an arrival at the RAM pins nearest the registers' mean, so the accumulate
       loop (RAM read data, 24-bit add, forward, one cycle) keeps its SS slack to first order. The read and
       write gates of one RAM are twins on one tap, so the loop sees only their placement skew.
   * - P2
     - Each bin RAM's write clock behind its own clock gate, enabled in the cycles with a write.
       2.69 x (8 - 29,792 / 6,985).
     - 10.1
     - As P1. The enable is the registered write enable.
   * - P3
     - No bin RAM read for an update whose sum takes the forwarded word (its read data is unused). The
       forward itself and the RAM data are unchanged. 2.69 x 7,680 / 6,985.
     - 3.0
     - The read enable gains the 7-bit address compare that the forward already makes, ahead of the read
       gate's enable and ``ren_in``: under 100 ps at SS of a 1 ns cycle.
   * - P4
     - The gain RAM's clock behind a clock gate, enabled in the cycles with a read or a write.
       2.69 x (1 - 4,288 / 6,985).
     - 1.0
     - As P1; the gain RAM's read data feeds registers only.
   * - P5
     - The configuration's shadow set loads only on a configuration write, its active set only on a start
       of frame, and the pattern table only on a pattern write (each with reset). 1,613 flops now clocked in
       63% of the cycles, then in under 5%.
     - 0.8
     - Enables decoded from the input register, a 12-bit compare for the pattern table.
   * - P6
     - The front-end data banks (extractor stages, normalizer stages, the window copies in the broadcast
       stage) load only slots that hold a sample; their valid and end-of-frame bits move as before.
     - under 0.1 on the workload, which has a sample in nearly every beat; more on sparse patterns
     - Each enable ANDs the front-end enable with the slot's valid bit.

Together P1 to P6 remove about 25 mW, so the workload should read about 54 mW against the release 1.1 target
of at most 60 mW, which the sign-off configuration holds as a goal on ``power_mw``. The savings are estimates:
they rest on the RAMs' typical-only view (1.345 pJ per clock edge, flat in slew) and on the activity of one
run. The new clock gates add 17 ICGs, each switching only with its RAM's accesses. Each new gate has a named
assertion of when its bank or RAM has work, and the clock-gate activity check counts the RAM gates'
enabled cycles against the cycles whose access is used, and fails on an access with the gate closed.

The window registers beside the bin RAMs (about 1,600 flops on the free clock, 2.1 mW with their logic)
are left as they are: their largest part, the settings copy, loads an unchanged value, so their cost is
clock pin power of about 1 mW.

Speed grade
-----------

Release 1.2 is a 1.1 GHz speed grade of the same block: the func clock is 909 ps at SS (0.63 V, 100 C),
and the function, outline, pins, M7 bands and testbench are those of release 1.1. Uncertainty (30 ps setup,
8 ps hold) and the derates are unchanged. The port delays stay at the requirements' absolute 450 ps in and
550 ps out, because the wire across the ISP does not get faster, so every internal port budget falls by
91 ps. Scan shift stays at 100 MHz in 16 chains. The configuration holds ``period_ns`` at most 0.9091 as a
goal, under the locked limit of 1.0 ns.

.. list-table:: Port budgets at 909 ps
   :header-rows: 1

   * - Port
     - Outside the block, ps
     - Left inside, ps (release 1.1)
   * - Stream inputs, ``rst_n``, ``scan_in``
     - 450
     - 429 to the first register (520)
   * - ``m_axis_tready``
     - 550
     - 329 to its register (420)
   * - ``m_axis_*``, ``s_axis_tready``, ``scan_out``
     - 550
     - 329 from the clock (420)

Budget at 909 ps
~~~~~~~~~~~~~~~~

The budget comes from a run of release 1.1's RTL and flow with the clock set to 909 ps (run 13): synthesis
ran again for the new clock, and the design was placed, given its clock tree and routed globally. The table
splits the worst setup path of each group at SS in func mode, with wires estimated from the placement. Clock
to output includes the RAMs' read access; logic is the cells' delay with their wire load, wire the RC delay
from pin to pin; port delay is the SDC's delay outside the block. The last column is the part of these
delays that the 5% derates (10% on the RAMs) add, less the common clock path's credit. It comes from
``make path-budget`` (``scripts/path_budget.py``).

.. include:: ../runs/13_budget_global_route.rst

No group misses at 909 ps. Synthesis, run again for the 909 ps clock, built the arithmetic wider where the
new clock asks for it: the normalizer's 6 x 16 partial product, which synthesis had built as a ripple of
full adders for the 1.0 ns clock and which would have missed by about 65 ps, now keeps +19.3 ps, and the
correlator sums and the estimator's products keep +8 to +15 ps.

The accumulate loop stays one cycle. Its budget at 909 ps, against the worst loop path of run 13 at global
routing (window 2, from the table above):

.. list-table::
   :header-rows: 1

   * - Accumulate loop at 909 ps
     - ps
   * - Period
     - 909
   * - Setup uncertainty
     - -30
   * - Read data valid after the clock, 218 ps with the 10% derate
     - -240
   * - Write-data setup
     - -50
   * - Left for the read clock's lead over the write clock, mux, adder and wire, derated
     - 589
   * - Read clock after the write clock at their gates (window 2)
     - 12.8
   * - Mux, adder and wire (window 2)
     - 543.0
   * - of which a delay cell of hold repair
     - 51.4
   * - Slack (window 2)
     - 33.4

Two costs stand in the loop that its function does not need. Hold repair pads the write data of each bin
RAM (50 ps hold in the RAM's view) against the short paths from the sum's addend, select and forward
registers, and it put the delay cells after the last gate of the sum, where the loop's path shares them: 47
to 88 ps in the worst loop path of six of the eight windows after routing (run 13's record). The read and
write clocks part at the RAM's two clock gates, whose delay (62 to 72 ps at SS, with the slew of a long wire
at their clock pins) varies by 5% each way, so the read clock is 13 ps later than the write clock on the
worst path.

Changes for the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 40 20 35

   * - No.
     - Change
     - Expected gain
     - Cost (latency, flops, power, SLVT)
   * - S1
     - Synthesis for the 909 ps clock, no RTL change.
     - Every group met at 909 ps in run 13 (worst +3.5 ps at global route).
     - None in cycles or flops; 82 more cells; power scales with the clock (below); SLVT 10.0%.
   * - S2
     - Each bin RAM's twin clock gates are fed by a buffer of their own (BUFx6f) beside them, so that the
       read and write clocks share every pin up to that buffer and part only at the gates. Of the taps and
       sizes that bring the RAM's clock within 6 ps of the registers' mean, the one with the shortest gate
       delay is taken (ICGx8DC, LVT or SLVT).
     - Gate delay about halved (62 to 72 ps to about 35 ps), so the read clock's lead over the write clock
       falls from 13 ps to about 6 ps on the loop.
     - None in cycles or flops; 8 buffers; under 0.2 mW; up to 17 SLVT gates (0.03% of the cells).
   * - S3
     - Before each hold repair (after the tree and after global routing), the registers that start a path
       into a bin RAM's write data under the 10 ps hold margin at FF (the sum's addend, select and forward
       registers) get a BUFx2 on their output, in up to three rounds, where the loop from the read data
       does not pass. Hold repair then pads only the ends that still miss the margin.
     - Up to 88 ps on the loop (47 to 88 ps in six windows in run 13).
     - None in cycles or flops; some hundreds of delay cells fewer than run 13's 3,371, since ends that
       meet the margin are no longer padded.
   * - S4
     - The tree builder keeps its 30 ps skew bound. With S2 each bin RAM hangs on its tap by one buffer input,
       not by two gates at the end of a long wire, which is expected to bring the clock report's spread of
       the late, derated arrivals over all registers (31.9 ps in run 13) back within the tree's 30 ps target.
     - Skew within 30 ps in the clock report.
     - None.

No RTL change is needed: the 909 ps report of run 13 shows no group that misses, so the RTL stays frozen
as in release 1.1, and the latency stays 645 cycles. A pipeline stage in the normalizer (one cycle, about
100 flops) was held in reserve in case the normalizer's product missed after routing.

Power at 1.1 GHz is expected at about 56 mW on the same workload: the instance power of release 1.1
without its leakage (33.2 mW) times 1.1, plus its leakage (1.25 mW) and the nine SRAMs' fixed 18 mW, against
the 60 mW target. The SLVT share stays near release 1.1's 10.9%, under the 25% limit.

The record run of the speed grade (run 14) met every target at 909 ps: setup +34.3 ps at SS (accumulate
loop +39.2 ps), hold +7.0 ps at FF, 55.7 mW on the workload at 1.1 GHz, 52,071 placed cells and 10.9% SLVT.
On its final layout (``runs/14_budget_final.rst``) the read clock leads the write clock by 3.8 to 6.4 ps on
the eight loops (S2), the worst loop path of one window of eight holds a delay cell of hold repair, and the
design 2,414 of them against 3,371 in run 13 (S3), and the clock report's skew is 27.7 ps at SS (S4).

1.2 GHz grade
~~~~~~~~~~~~~

Release 1.4 is a 1.2 GHz grade of the block with the function of release 1.3: the func clock is 833 ps at SS
(0.63 V, 100 C), in the outline, pins and M7 bands of release 1.3. Uncertainty, derates, scan shift and the
testbench are unchanged. The port delays outside the block stay absolute, so each internal port budget falls by
another 76 ps. The configuration holds ``period_ns`` at most 0.8334 as a goal, under the locked limit of
1.0 ns.

.. list-table:: Port budgets at 833 ps
   :header-rows: 1

   * - Port
     - Outside the block, ps
     - Left inside, ps (release 1.2)
   * - Stream inputs, ``rst_n``, ``scan_in``
     - 450
     - 353 to the first register (429)
   * - ``m_axis_tready``
     - 550
     - 253 to its register (329)
   * - ``m_axis_*``, ``s_axis_tready``, ``scan_out``
     - 550
     - 253 from the clock (329)

The budget comes from a run of release 1.3's RTL and flow with the clock set to 833 ps (run 19): synthesis ran
again for the new clock, and the design was placed, given its clock tree and routed globally. The columns are
those of the 909 ps budget above.

.. include:: ../runs/19_budget_global_route.rst

One group misses at 833 ps: the estimator's blend (-2.8 ps). Its path adds four partial products of the two
weighted sums and the rounding constant in one stage, through seven full adders in series. The flow usually
gains 5 to 15 ps from global to detailed routing (run 19's flow read +5.4 ps over the whole design at its final
layout), so the miss alone does not prove a miss at sign-off; the blend is split (G2) because it is the one
group that misses at the stage where the flow's figures are judged, and the split costs one cycle of 154 spare. The other groups keep +3.4 to +5.9 ps, where
synthesis for the tighter clock built faster adders and the flow's repair took the rest: the left-value
broadcast and the lane sums at +5.9 and +4.1 ps (synthesis's own estimate missed these paths by about
100 ps, and repair closed them with sizing, SLVT cells and buffers), the normalizer's product at +5.1 ps and the
scaler at +3.4 ps. The port groups keep +4.3 ps or more inside their smaller budgets.

The accumulate loop stays one cycle, and it meets 833 ps without a change of structure:

.. list-table::
   :header-rows: 1

   * - Accumulate loop at 833 ps
     - ps
   * - Period
     - 833
   * - Setup uncertainty
     - -30
   * - Read data valid after the clock, 218 ps with the 10% derate
     - -240
   * - Write-data setup
     - -50
   * - Left for the read clock's lead over the write clock, mux, adder and wire, derated
     - 513
   * - Read clock after the write clock at their gates (window 7)
     - 3.7
   * - Mux, adder and wire, derated (window 7)
     - 487.1
   * - of which a delay cell of hold repair
     - 0
   * - Slack (window 7)
     - 22.2

Synthesis for 833 ps built the loop's 14-bit add and its carry select as a carry-lookahead of AND-OR gates, 456
to 482 ps of logic in the eight windows, where the final layout of release 1.2 at 909 ps had 489 to 544 ps. No delay
cell of hold repair stands in any loop path at global routing, nor after the final hold repair of the G2
layout (run 20), since the write data's short paths are padded at their registers (change S3). Forming both sums and selecting after the adders would take the AND-OR select off the read data,
but it puts the select one gate from the write data pins, whose 50 ps hold the short paths then miss by
more, and the budget shows no need for it, so the loop is left as it is.

.. list-table:: Changes for the 1.2 GHz grade
   :header-rows: 1
   :widths: 5 40 20 35

   * - No.
     - Change
     - Expected gain
     - Cost (latency, flops, power, SLVT)
   * - G1
     - Synthesis for the 833 ps clock; the flow, the tree and the hold-repair method (S2, S3) as in release 1.2.
     - Every group but the estimator met at global routing in run 19 (worst +3.4 ps).
     - 1,384 more cells from repair than release 1.2 at global routing (53,455); SLVT 11.6%.
   * - G2
     - The estimator's blend takes two stages: the first forms each weighted sum in full (``blend_long`` and
       ``blend_short``, two 33-bit adds of two partial products each), the second adds them and the rounding
       constant into the curve value. The lane scan, the minimum search and the fit are unchanged and
       follow one cycle later.
     - The seven full adders in series become one two-operand add in each stage, so the blend leaves the
       estimator's worst paths, and the group's next path (the fit divider's remainder) sets its slack.
     - One cycle of latency (645 to 646 cycles, against 800), and the estimator takes ``LANES`` + 21 cycles of
       its 64-cycle slot. 73 flops on the free clock with a load enable, as the stages beside them, which
       load only while a window is scanned (about 33 of each 64 cycles of a readout): under 0.1 mW.

The outline stays frozen, and the floorplan check holds the utilization at the floorplan to 0.52 within 0.01.
Synthesis for 833 ps takes 9,665 um2 of cells for release 1.3's RTL (0.524 with the RAMs) and 9,773 um2 with G2 (0.529),
against 9,590 um2 (0.520) for release 1.2, so about 20 um2 are left. A stage of about 100 flops (36 um2, as
the normalizer reserve would take) would need area found elsewhere first.

Power at 1.2 GHz is expected at about 59 mW on the sustained workload: release 1.3's 55.7 mW less the RAMs'
fixed 18 mW, times 909 / 833, plus the 18 mW (59.1 mW), with the repair cells of the tighter clock and G2 on
top, against the 60 mW target. This leaves under 1 mW, so no register is added that the budget does not call
for. SLVT is expected near release 1.2's 11%, under the 25% limit.

ECO
---

Release 1.3 changes one rule of the record, as an ECO on the routed layout of release 1.2.

The change
~~~~~~~~~~

Up to release 1.2 the search-edge flag (record bit 4) followed ``k0`` alone. A flat curve, and so every
empty window, has its least value at lane 0, so its record said both "no minimum" (flat, bit 5) and "the
minimum lies at the edge of the search range". A consumer that answers the edge flag by stepping the lens
across the search range did so on every empty or flat window unless it masked bit 4 with bit 5. From
release 1.3 the flag is set when ``k0`` is 0 or ``LANES - 1`` **and the curve is not flat** (the
Lamoille-PDAF interface specification, sections Estimation and Records). Nothing else changes: the fit is
still skipped at the edge, a flat curve still gives phase, defocus and confidence of 0, and every other
field, the latency and the flow control stay as they are.

In the RTL the change is the estimator's record flag, ``record.flags.search_edge <= at_edge && !flat``.
``at_edge`` and ``flat`` are registered together in the fit's first stage, and the record takes both 14
cycles later, after the dividers, while both still hold (neither loads again before the next window's fit),
so no register is added. The design of release 1.2 stays frozen: its RTL, bench, constraints
and flow are unchanged, so that ``make`` rebuilds release 1.2's routed database byte for byte, and the RTL and
bench changes are patches (``eco/search_edge_rtl.patch``, ``eco/search_edge_bench.patch``) that ``make``
applies to a copy.

Why an ECO
~~~~~~~~~~

The change comes after release 1.2 was signed off and handed to the top. A new layout would move every cell
and wire and give the top new views to close against; the ECO keeps release 1.2's layout, so that the top
takes a netlist, a SPEF and a GDS that differ by the change alone, with an abstract and timing models that
follow from it (one M5 obstruction of the abstract and the Liberty arcs by hundredths of a picosecond, through
the coupling of the rerouted nets), and its timing against the block stays as it was. The design keeps no spare cells: every cell serves the function, and spare gates would have cost area
and leakage in every release for a change that might never come. So the ECO is an all-layer one: the new
cells are placed in free sites and the changed nets routed on any layer, while every other cell keeps its
place and master.

Method
~~~~~~

1. **Bench first.** The reference model takes the new rule, and directed cases check bits 4 and 5 together:
   an empty window, a window with samples whose curve is flat, curves that are not flat with the minimum at
   lane 0, at lane ``LANES - 1`` and inside. On release 1.2's RTL the bench fails in five runs, ``empty_flat``
   among them (the ``shifts`` cases, whose curves are not flat, pass on both); that failing test is the reason
   for the RTL change (section RTL freeze).
2. **Netlist by patch.** A script (``eco/patch_netlist.py``) takes release 1.2's synthesized and final
   netlists, finds the search-edge flag register (``record[4]``) and the ``at_edge`` and ``flat`` registers
   by their RTL names, follows ``at_edge`` through buffers and inverters to the one gate pin where it
   enters the flag's data cone, checks that this gate drives the flag alone, and puts one AND gate in front
   of that pin, its second input the ``flat`` register's inverted output. Both netlists gain one
   ``AND2x2_ASAP7_75t_R`` (``eco_search_edge``) and one net, and one pin moves; a diff of each netlist with
   release 1.2's shows the whole change. Synthesis does not run. The equivalence check proves the patched
   netlists equal to the changed RTL, and it refutes release 1.2's netlist against the changed RTL.
3. **Layout by ECO.** The flow rebuilds release 1.2, whose routed DEF must equal the released one byte for
   byte (its SHA-256 is checked). Its routed database takes the patched final netlist:
   the cells and wires that still serve stay, the new cell is legalized into a free site beside the gate that it
   drives, and the changed nets are routed again by an incremental detailed route. The flow's ECO stage then
   extracts and times both corners and repairs only if a path misses setup or the 6 ps hold margin.
4. **Footprint.** The ECO has a sign-off configuration of its own with the same locked limits and goals as
   release 1.2, the patched netlists and the ECO's layout. Its frozen table compares the final layout with
   release 1.2's routed DEF (placement, clock tree, ports, pins, pin order and outline), and its goals hold
   the frozen check's figures: one cell added, none removed, resized or moved, and three nets rerouted at
   most (the new gate's two inputs and its output). A script
   (``eco/footprint.py``) lists what changed by name, and checks what the frozen check leaves out: the cells
   added are those of the patch, and the power grid and the M7 bands are unchanged.
5. **Sign-off** of the ECO layout with every target of release 1.2, then views and the comparison with
   release 1.2's views.

Each step is a target of the Makefile (``eco-src``, ``eco-netlist``, ``eco-layout``, ``eco-gds`` and
``eco-views``, after the flow's own stages), so a clean clone rebuilds release 1.3 from committed files, and
``make signoff`` signs off the ECO's layout. A later ECO of the same kind adds its patches to ``eco/``, writes
its rule into the netlist script with the registers that it names, and runs the same targets on the layout
that the flow rebuilds.

Footprint of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO adds ``eco_search_edge`` (``AND2x2_ASAP7_75t_R``, at 130.194, 72.360 um, between the ``at_edge``
register and the gate that it drives) and its output net; it removes no cell and moves or resizes none. The
router rerouted the two nets whose pins changed (``at_edge`` on its way to the gate, and ``flat``'s inverted
output, which gained the AND gate as a load) and dropped one net of release 1.2 that had no pin. Three fillers
gave way to the new cell. The flow's timing of the layout is that of release 1.2 to the tenth of a
picosecond (setup +27.4 ps, hold +7.1 ps on the flow's extraction), so the ECO stage repaired nothing
(run 17). The equivalence check proves the patched synthesized netlist equal to the RTL of release 1.3; its
proof of the final netlist ended with no answer, and the sign-off command's equivalence check proves the final
netlist equal to the patched synthesized one.

Power and area recovery
-----------------------

Release 1.5 takes back the power and area that the 1.2 GHz grade spent, at 833 ps and with the function,
outline, pins and M7 bands of release 1.4. Its targets on the new layout are at most 57.0 mW on the sustained
workload (the fixed 2 mW per SRAM included), at most 54,000 placed cells and 8,600 um2 of cell area, and a
starting utilization of at most 0.525 at the floorplan, so that the outline keeps room for a later stage.
Every other target of release 1.4 holds.

Census of release 1.4
~~~~~~~~~~~~~~~~~~~~~

The census reads release 1.4's routed layout and its record run (run 22) before any change. Power comes from
``scripts/power_breakdown.py`` on the sign-off power report, flop activity from ``scripts/flop_census.py``
(``make flop-census``) on the workload run's pin activity, RAM accesses from a bench around the locked
testbench (``make ram-census``), and cells from ``scripts/cell_census.tcl`` (``make cell-census``), whose
totals must equal the sign-off command's ``placed_cells`` and ``cell_area_um2``. The workload run has 6,986
cycles from the end of reset at 1.2 GHz, and a RAM clock pin that toggles in every cycle costs 3.23 mW at
that rate (1.345 pJ per edge).

.. list-table:: Release 1.4 power by unit (run 22, 1.2 GHz)
   :header-rows: 1
   :widths: 60 15

   * - Unit
     - mW
   * - Bin RAMs, eight, with their clock gates
     - 24.73
   * - Fixed power per SRAM, nine
     - 18.00
   * - Clock tree
     - 3.56
   * - Windows (registers and logic beside the bin RAMs)
     - 2.53
   * - Gain RAM with its clock gate
     - 2.12
   * - Cells added by the flow at the top level (repair buffers, delay cells, tie cells)
     - 2.05
   * - Estimator
     - 1.57
   * - Long and short correlator arrays
     - 2.58
   * - Readout, broadcast, normalizer, scaler, record output, extractor, stream input, configuration, resets
     - 2.25
   * - Total
     - 59.39

.. list-table:: Release 1.4 power by class (run 22, 1.2 GHz)
   :header-rows: 1
   :widths: 60 15

   * - Class
     - mW
   * - RAM clock pins, internal
     - 25.45
   * - Fixed power per SRAM
     - 18.00
   * - Flops (12,550)
     - 8.74
   * - Clock buffers and inverters
     - 3.56
   * - Other logic
     - 2.05
   * - RAM, other pins, switching and leakage
     - 1.23
   * - Clock gates (46)
     - 0.34
   * - Total (rows rounded)
     - 59.39

The RAM clock pins are still the largest part. Their accesses against the accesses whose data is used:

.. list-table:: RAM accesses of the workload run (release 1.4)
   :header-rows: 1
   :widths: 50 15 35

   * - Access
     - Cycles
     - Data used
   * - Gain RAM reads
     - 4,096
     - 1,024. The other 3,072 (75%) read the cell that the previous read read, with no write between, so
       the held word already has the gain.
   * - Gain RAM writes
     - 192
     - all
   * - Bin RAM reads, eight windows
     - 21,088
     - all (16,992 updates and 4,096 readout reads; forwarded updates make no read since release 1.1)
   * - Bin RAM writes of a sum, eight windows
     - 24,672
     - 16,992. The other 7,680 (31%) are rewritten at the next edge by the next update of the same bin,
       which takes the sum from the forward register, so no read ever sees them.
   * - Bin RAM clears, eight windows
     - 5,120
     - all (4,096 after readout, 1,024 after reset)

Of the 12,550 flops, 3,021 run on the free clock (4.46 mW of internal power) and 9,529 behind the 46 clock
gates (3.91 mW); the flop row of the class table, 8.74 mW, adds their switching and leakage. 1,668
of the free-clock flops (2.36 mW) change in under 1% of the cycles. The share below is the flop's output
transitions over the cycles, averaged over the register's bits.

.. list-table:: Largest free-clock registers (release 1.4, eight windows summed where named so)
   :header-rows: 1
   :widths: 40 8 12 10 30

   * - Register
     - Flops
     - Cycles changed
     - mW
     - Loads
   * - Windows' settings copy (``first_x``, ``limit_x``, ``shift_x``, ``first_y``, ``limit_y``, ``enabled``)
     - 456
     - 0.01%
     - 0.65
     - the active set in every cycle, which changes only at a start of frame
   * - Windows' forward register (``written_word``)
     - 512
     - 7.7%
     - 0.78
     - the write data in every cycle; used only after a sum (44% of the cycles)
   * - Windows' update and write stages (``update_*``, ``add_*``, ``write_address``)
     - 392
     - 12 to 23%
     - 0.64
     - the broadcast sample and its sum's addends in every cycle
   * - Frame-result set (``result_gain``, ``result_count`` and the frame settings)
     - 300
     - 0.01%
     - 0.44
     - itself through a load mux, except at readout start
   * - Estimator working registers and dividers
     - 805
     - 0 to 3%
     - 1.15
     - through load enables of the scan, the fit and the divider steps
   * - Record, skid and output registers
     - 192
     - 0.11%
     - 0.26
     - through load enables, once per record

Synthesis gave 48,122 cells and the routed layout holds 56,405, so the flow adds 8,283 net. By class of the
routed layout, the flow's own cells come to 8,951, because setup repair rebuilt 668 synthesized cells, which
the table counts under setup repair:

.. list-table:: Release 1.4 cells by class (run 22 layout)
   :header-rows: 1
   :widths: 40 10 12 10 28

   * - Class
     - Cells
     - Area, um2
     - SLVT
     - Added at
   * - Synthesized logic
     - 34,858
     - 3,506.30
     - 4,155
     - synthesis
   * - Flops
     - 12,550
     - 4,580.20
     - 384
     - synthesis
   * - Clock gates
     - 46
     - 25.86
     - 21
     - synthesis
   * - Clock tree buffers
     - 415
     - 90.67
     - 0
     - clock tree
   * - Port buffers
     - 172
     - 14.81
     - 156
     - global placement
   * - Design-rule repair buffers and tie cells
     - 1,640
     - 113.74
     - 215
     - global placement
   * - Setup repair (buffers and remapped logic)
     - 3,943
     - 297.21
     - 2,555
     - placement 786, clock tree 2,585, global route 572
   * - Delay cells of hold repair
     - 2,781
     - 209.18
     - 0
     - placement 3, clock tree 2,405, global route 373
   * - Total
     - 56,405
     - 8,837.99
     - 7,486
     -

.. list-table:: Release 1.4 delay cells of hold repair by endpoint (each repairs the FF corner)
   :header-rows: 1
   :widths: 45 10 12 33

   * - Endpoint
     - Cells
     - Area, um2
     - Mode
   * - Scan shift (SI pin of the next flop)
     - 2,243
     - 167.51
     - shift
   * - Port paths (input registers, ``scan_in`` to the first flop)
     - 209
     - 16.61
     - func and shift
   * - Other register pins
     - 205
     - 15.00
     - func
   * - RAM address and enable pins
     - 109
     - 8.97
     - func
   * - Bin RAM write data
     - 15
     - 1.09
     - func and shift

The scan shift paths carry four in five delay cells. The chains are stitched by placement before the clock
tree exists, so 5,842 of the 12,534 links join flops on different leaf buffers. Such a link pays the 5% early
and late derates on the unshared part of the two clock paths (15.2 ps at the median), where a link within one
leaf pays 0.6 ps: 2,168 of the different-leaf links needed delay cells, and 30 of the 6,692 same-leaf links.
The arrival difference itself is small (1.9 ps at the median), so the cause is the order, not the skew.

No SLVT cell on a func-mode path has less than 10 ps of setup slack, and 2,734 of the 5,192 such cells have 50
ps or more. The other 2,294 SLVT cells (181 um2) lie on the ``scan_en`` tree to the SE pins, which the flow
times at the func clock because its implementation mode leaves ``scan_en`` free. The SLVT cells leak 0.10 mW
in all, so swapping them saves little power.

Changes
~~~~~~~

Each change below has its cause in the census and its saving computed from the workload's activity. None
changes a record, a cycle of latency, a port or a register that the Lamoille-PDAF interface specification
names.

.. list-table:: Changes of release 1.5
   :header-rows: 1
   :widths: 5 40 15 40

   * - No.
     - Change
     - Saving
     - Cost
   * - R1
     - The gain RAM is read only for a sample whose cell differs from the cell of the last read; otherwise the
       held word (``gain_held``) serves. A write and reset drop the held word, so the next sample reads.
       3.23 mW x 3,072 / 6,986.
     - 1.42 mW
     - An 8-bit compare ahead of the gain RAM's gate enable and ``ce_in``; 9 flops (the cell of the last read
       and its valid bit). The read stage's data bank keeps its own enable (a sample enters).
   * - R2
     - A bin RAM write of a sum that the next update of the same bin rewrites is not made; that update takes
       the sum from the forward register and writes its own. 3.23 mW x 7,680 / 6,986.
     - 3.55 mW
     - The write enable gains the 7-bit address compare that the forward already makes (as P3 did for the
       read enable), ahead of the write gate's enable and ``wen_in``. Its guard against a readout clear in
       the same cycle, a case that readout's start after the drain excludes, brings the readout's stall copy
       to the write gate's enable as well (checked by the enable and stall report).
   * - R3
     - The windows' settings copy is removed: each window matches its samples against the active set, which
       holds still through a frame. The x range test becomes a test that the sample's offset has no bit above
       the 64 bins, so the limit adder goes too.
     - 0.65 mW, 456 flops and 8 adders (about 170 um2 of synthesized area)
     - The active set's wires reach the windows in the match stage. The copy's cycle was not needed, because
       the first sample of a frame reaches the windows at least nine cycles after the active set loads.
   * - R4
     - The forward register (``written_word``) is clocked only with a sum (``write_valid``, 44% of the cycles).
     - about 0.4 mW
     - One ICG in each window. The forward path of the accumulate loop now launches and captures through
       that gate beside the RAM's twin gates, so its on-chip variation grows by a few picoseconds; the final
       budget restates the loop and forward-capture rows.
   * - R5
     - The frame-result set is clocked only at readout start, where it took its own value through a mux.
     - about 0.4 mW and the set's load multiplexers
     - One ICG.
   * - F1
     - After the clock tree is built, the flow reorders each chain by leaf buffer: the chain keeps its flops,
       its ``scan_in`` and ``scan_out``, and visits the leaf groups west to east, inside each group nearest
       first, and where two groups are close, the later-arriving leaf first.
     - About 2,150 delay cells and 160 um2 (trial on release 1.4's placement: 2,394 to 499 at the clock tree,
       369 to 108 at global routing)
     - About 9 mm more scan wire. F1 alone keeps each chain's flops, length, ports and inversion, but the
       order in the views changes; with R1 and R3 the flop set, the chain lengths and the inversion of some
       chains change too, so a top's scan patterns must be generated anew for release 1.5.
   * - F2
     - The flow's implementation mode, which times the func clock with ``scan_en`` free so that one pass
       repairs both modes, gives the setup of paths from ``scan_en`` seven func cycles (5,831 ps, about the
       shift mode's 6,000 ps inside the block) instead of the func input budget, and keeps their hold at the
       launch edge. Func holds ``scan_en`` low, so it only changes under the shift clock. This multicycle path
       exists in the implementation mode alone: the sign-off func mode sets ``scan_en`` to 0 by case
       analysis, and the sign-off shift mode times it at 10 ns with the shift budget.
     - The 2,294 SLVT cells of the ``scan_en`` tree and the setup repair spent on it; the first build with F1
       missed setup at global routing on that tree alone (-8.7 ps, ``scan_en`` to a clock gate's SE pin)
     - None in the sign-off modes: func and shift read the same constraints as before.

Together the RTL changes should remove about 6.5 mW, so the workload should read about 53 mW, and R3, R5 and
F1 about 2,900 cells and 330 um2. Synthesis with R1 to R5 and F2's constraints gives 47,354 cells and 9,586.7
um2 (0.518 at the floorplan), against 48,131 cells and 9,773.0 um2 (0.529) for release 1.4. Without R5 the
same synthesis gives 47,096 cells and 9,594.5 um2, so R5 saves 7.8 um2 where its multiplexers alone would
suggest about 26 um2: synthesis maps the rest of the design a little differently in each run, by some
hundreds of cells.

Candidates that the census does not support are left as they are:

- The estimator's working registers (805 flops, 1.15 mW) load through the enables of the lane scan, the fit
  and the divider steps; a gate for each would need new stall assertions in the unit with two of the
  surviving mutants, for under 1 mW that the target does not need.
- The windows' update and write stages (392 flops, 0.64 mW) change in 12 to 23% of the cycles; gating them
  by the sample would save about 0.3 mW for 16 more gates.
- SLVT cells with slack: all SLVT cells leak 0.10 mW, and none with a func-mode path has under 10 ps.
- The clock tree (3.56 mW) is sized by its held 30 ps skew and 60 ps slew bounds; R3 removes 456 of its
  sinks and R4 and R5 gate 812 more.
- The bin RAM write data's 15 delay cells stay (change S3 keeps them off the accumulate loop).

Result
~~~~~~

The record run of release 1.5 (run 27) met every target on the new layout at 833 ps.

.. list-table:: Release 1.5 against its targets (run 27)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Release 1.4
     - Release 1.5
   * - Power, sustained workload at 1.2 GHz
     - at most 57.0 mW
     - 59.39 mW
     - 52.54 mW
   * - Placed cells
     - at most 54,000
     - 56,405
     - 51,537
   * - Cell area
     - at most 8,600 um2
     - 8,837.99 um2
     - 8,361.43 um2
   * - Utilization at the floorplan
     - at most 0.525
     - 0.529
     - 0.518
   * - Delay cells of hold repair
     - counted
     - 2,781 (2,243 on scan shift paths)
     - 1,256 (241 on scan shift paths)
   * - Flops on the free clock
     - counted
     - 3,021 (4.46 mW internal)
     - 1,738 (2.59 mW internal)

Power fell by 6.84 mW against the plan's 6.5 mW: the bin RAMs' clocks by 3.54 mW (R2), the gain RAM's by
1.42 mW (R1), the windows by 1.02 mW (R3, R4), the readout by 0.45 mW (R5) and the clock tree by 0.47 mW. Setup
repair took 1,072 cells where it took 3,943 (F2), and the scan shift paths 241 delay cells where they took
2,243 (F1). Two classes grew that the plan did not foresee: the delay cells on the bin RAMs' write data (15 to
156) and on other register pins (205 to 558), on short paths between gated branches of the tree that R4 and
the last stage's leaf swap made. On five windows such cells now stand on the accumulate loop's worst path (57
to 90 ps), which still meets by +34.4 ps (release 1.4: +28.6 ps), so the claim of change S3 that no delay cell
stands in a loop path no longer holds. The flow's last stage repairs hold to 9 ps on its own extraction,
because on paths into the estimator's held sums it read hold at SS 3 ps better than sign-off did (run 26); it
then kept +7.0 ps at SS and +8.0 ps at FF in sign-off.

Views for the top
-----------------

Release 1.6 builds the layout of the 1.2 GHz grade again so that the views which the top keeps change only for
a reason of the function, at 833 ps and with the function, RTL, outline, pins and M7 bands of release 1.5.
Every target of release 1.5 holds, with power at most 53.5 mW. The release adds four targets: each port's
buffer within 5 um of its pin, each port's pin capacitance in every Liberty view within 0.3 fF or 10% (the
larger) of release 1.4's, no delay cell of hold repair on an accumulate loop path, and the flow's hold slack
within 1 ps of sign-off's on the worst 100 hold paths at SS and at FF. Delay cells of hold repair are at most
1,000 in all, at most 30 on the bin RAM write data and at most 250 on other register pins.

Reading of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The reading takes release 1.5's routed layout (run 27), its views, its cell census and its clock tree stage.

- 52 of the 83 output buffers stand 10 to 37 um inside the east edge, and 30 more 5 to 10 um. All were within
  4.3 um after placement. The clock tree stage's repair and legalization moved them, since only their size and
  nets were held. Output pin capacitance in the SS Liberty rose by up to 5.3 fF against release 1.4.
- 17 delay cells of hold repair stand between a sum bit and the bin RAM's write data, after the fork to the
  forward register, on the loop's worst path in windows 0, 2, 3, 5 and 6 (57 to 90 ps). A further 79 are the
  flow's delays on the forward register's outputs, which the loop also passes. The write data's hold paths
  start at the addend, select and forward registers, and in windows 2 and 3 the RAM clocks came 9 to 15 ps
  after the registers' mean arrival, because the gate taps could not reach the 6 ps tolerance.
- 508 delay cells stand on the estimator's held long sums (``bank_long``), on the transfer from ``long_hold``.
  The two banks sit behind different clock gates, which the tree builder sized in different thresholds (RVT and
  SLVT) and balanced at SS alone. At FF the scanned bank's branch arrived 17 ps after the held bank's, and the
  transfer is a single multiplexer.
- The flow timed its last stage on the layout tool's own extraction, which put about a sixth more capacitance
  on the median net and about a tenth less on some gated clock nets than the extraction that sign-off runs, with
  the same rules and cut resistances. On the worst 100 hold endpoints the flow read hold up to 4.6 ps better
  than sign-off at SS (the estimator's held sums) and 3.3 ps at FF (the bin RAM inputs). The layout tool's timer
  also took the inputs of a gate that carry one signal as switching together, a credit of up to 2.3 ps at FF
  that sign-off's timer does not give.
- The clock pin's minimum pulse width rose by up to 26.7 ps, because five register clock gates stayed RVT.
  The ICG masters with DC in their name have the longest own minimum low pulse, about 109 ps at SS in RVT
  against 76 ps in LVT (Lamoille-PDAF integration notes, section Clock pin minimum pulse width).

Changes
~~~~~~~

None of the changes touches the RTL or the constraints.

.. list-table:: Changes of release 1.6
   :header-rows: 1
   :widths: 5 55 40

   * - No.
     - Change
     - Cost
   * - V1
     - After placement each port's buffer is moved to its pin, legalized and fixed, so that no later repair or
       legalization moves it.
     - Repair and legalization place around 156 fixed cells at the edges.
   * - V2
     - Each register clock gate takes, after the tree is built, the master (ICGx1 to ICGx8DC, LVT or SLVT) whose
       branch stays within 6 ps of the free tree's mean arrival at SS and gives the best worst hold at FF into
       and out of its registers, up to 14 ps. Among equals the branch nearest the free tree at both corners
       wins. The gate is then held against resizing.
     - Gated branches may arrive up to 6 ps from the free tree at SS at the clock tree stage, on placement
       estimates. Routing and the last stage's leaf swap move them further (up to 15.7 ps on the first layout),
       and the routed design's clock report spread within 30 ps is the bound that holds.
   * - V3
     - A bin RAM's read and write gates are tapped and sized for the hold of its write data: of the taps (the
       nearest leaf's input net or up to four levels above it) and sizes whose worst hold at the write data at
       FF, with no delay cell, is at least 14 ps, the latest is taken. The gain RAM keeps the 6 ps tolerance
       around the registers' mean. Choices within 0.5 ps are equal, and the shortest gate delay wins among
       them.
     - At the clock tree stage the RAM clocks run 3 to 41 ps ahead of the registers' mean at SS (record run),
       which the RAM input and gate enable paths pay in setup. The write address and write enable need the
       same 50 ps hold and gain it with the same lead. Where no tap reaches the goal, the best hold is taken,
       and the stage's log prints each RAM's figure.
   * - V4
     - Hold repair holds the accumulate loop's nets: from the read data and the forward register through the
       adders to the write data and the forward register's inputs. The write data's remaining short paths are
       delayed at the addend and select registers' outputs, never at the forward register's.
     - A forward register's output also carries the scan link to the next flop of its chain, on a held net.
       Each such link that still misses gets a buffer of its own at the scan input, off the loop, and repair
       runs again.
   * - V5
     - Every extraction of routed wires in the flow runs OpenROAD's extractor on the stage's DEF with the
       platform's cut resistances, as sign-off does, and the layout tool times a gate's inputs one by one. The
       last stage repairs hold to 7 ps, the 6 ps kept for the top and the 1 ps by which the flow may differ from
       sign-off on the worst hold paths (``make hold-correlation``).
     - One more process for each extraction of routed wires.

Clock plan of the accumulate loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop is timed from the bin RAM's read clock to its write clock (the read data through the adders to the
write data) and from the read clock and the forward register to the forward register. Its short paths end at
the write data, whose RAM hold is 50 ps after the write clock, and start at the forward, addend and select
registers. The plan puts each window's RAM clocks ahead of those registers, so that the write data holds
with no delay cell, and keeps the forward register's branch with the free tree at both corners.

.. list-table:: Planned clock arrivals of the accumulate loop
   :header-rows: 1
   :widths: 25 45 30

   * - Clock pins
     - Plan
     - Record run (run 33), SS / FF
   * - Bin RAM read and write clocks (``rclk``, ``wclk``)
     - Ahead of the window's forward, addend and select registers: the latest tap and size whose write data
       holds 14 ps at FF with no delay cell, at the clock tree stage (V3). Read and write part only at the twin
       gates.
     - 195.8 to 232.9 / 122.2 to 143.4 ps; the write clock leads the earliest loop register by 14.7 to 44.9 /
       10.0 to 27.7 ps
   * - Forward register (``written_word``, behind ``u_sum_gate``)
     - With the free tree: the sum gate's master keeps its branch within 6 ps of the free tree's mean at SS at
       the clock tree stage, with the best hold at FF (V2).
     - 246.1 to 268.0 / 153.9 to 168.8 ps
   * - Addend and select registers (``add_*``, ``select_*``, free tree)
     - With the free tree; the last stage's leaf swap may make them later.
     - 240.7 to 255.2 / 149.9 to 163.0 ps
   * - All scan flops, mean
     - The tree's target, within its 30 ps spread
     - 248.6 / 155.3 ps

.. list-table:: Accumulate loop by window, record run (``make loop-clock`` and the path budget at SS, ps)
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Window
     - RAM clocks SS / FF
     - Forward register SS
     - Write clock lead SS / FF
     - Write data hold FF
     - Loop setup SS
     - Delay cells on the loop
   * - 0
     - 229.8 / 143.4
     - 254.8 to 256.7
     - 22.5 / 16.1
     - 22.7
     - +63.3
     - 0
   * - 1
     - 195.8 / 122.2
     - 266.3 to 268.0
     - 44.9 / 27.7
     - 22.8
     - +61.9
     - 0
   * - 2
     - 232.0 / 142.8
     - 246.1 to 247.6
     - 14.7 / 11.5
     - 17.7
     - +68.1
     - 0
   * - 3
     - 231.1 / 142.0
     - 256.7 to 258.4
     - 18.9 / 10.0
     - 17.7
     - +78.0
     - 0
   * - 4
     - 229.5 / 137.4
     - 258.0 to 259.0
     - 18.1 / 15.2
     - 18.5
     - +81.8
     - 0
   * - 5
     - 230.1 / 137.9
     - 255.6 to 256.7
     - 19.0 / 12.6
     - 16.0
     - +76.8
     - 0
   * - 6
     - 232.9 / 140.8
     - 257.3 to 259.1
     - 17.2 / 12.2
     - 11.3
     - +73.5
     - 0
   * - 7
     - 232.9 / 140.8
     - 257.1 to 259.1
     - 16.9 / 12.1
     - 15.3
     - +60.0
     - 0

Window 1's RAM clocks lead by the most, because the taps come in steps of one tree level (about 20 ps at SS)
and the next later tap missed the 14 ps goal. The loop's worst setup, +60.0 ps in window 7, is 25.6 ps better
than release 1.5's +34.4 ps, which carried up to 90 ps of delay cells.

Delay cells of hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

The census of the record run's layout (``make cell-census``) gives the delay cells of hold repair by the
endpoint of the worst hold path through them. Each class's remaining count has its cause below.

.. list-table:: Delay cells of hold repair by endpoint
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Endpoint
     - Release 1.4
     - Release 1.5
     - Release 1.6
     - Cause of what remains
   * - Accumulate loop paths (part of the classes below)
     - 2
     - 96
     - 0
     - None. The loop's nets are held in hold repair (V4).
   * - Bin RAM write data
     - 15
     - 156
     - 0 (at most 30)
     - None. The RAM clocks lead the loop's registers (V3).
   * - Other register pins
     - 205
     - 558
     - 86 (at most 250)
     - 63 on ``long_hold``, the estimator's held long sums, loaded straight from the long array's lanes across
       two gated branches; 15 on the readout's ``result_count``; 8 on other transfers between gated banks.
   * - Other RAM pins
     - 109
     - 111
     - 21
     - 18 on the bin RAMs' write address and write enable, which need the RAM's 50 ps hold and where the write
       clock leads least; 3 on the gain RAM and two from placement.
   * - Port paths
     - 209
     - 190
     - 222
     - 148 on the stream data and user inputs: the budget's minimum input delay is 0 at the registers' mean
       arrival, and the input registers' short paths from their pins need the rest of the 8 ps uncertainty and
       their flop's hold.
   * - Scan shift
     - 2,243
     - 241
     - 213
     - 160 on links whose flops sit on different leaves (mostly the long array and the estimator's banks, whose
       chains cross gated branches), 53 on links within one leaf, and 8 on the forward registers' links split off
       the loop (V4).
   * - Total
     - 2,781
     - 1,256
     - 542 (at most 1,000)
     - 

Result
~~~~~~

The record run of release 1.6 (run 33) met every target on the new layout at 833 ps.

.. list-table:: Release 1.6 against its targets (run 33)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Release 1.5
     - Release 1.6
   * - Port buffers, worst distance from the pin
     - at most 5 um
     - 36.14 um (83 of 156 beyond 5 um)
     - 4.60 um (none beyond 5 um)
   * - Port pin capacitance against release 1.4, every view
     - within 0.3 fF or 10%
     - 83 output pins beyond
     - 154 of 157 pins within; three input pins beyond
   * - Delay cells of hold repair on the accumulate loop
     - none
     - 96
     - 0
   * - Delay cells of hold repair
     - at most 1,000
     - 1,256
     - 542
   * - Accumulate loop setup at SS, worst window
     - at least +34.4 ps
     - +34.4 ps
     - +60.0 ps
   * - Flow against sign-off, worst 100 hold endpoints
     - within 1 ps
     - 4.60 ps at SS, 3.26 ps at FF
     - 0.09 ps at SS, 0.78 ps at FF
   * - Setup at SS; hold at FF and SS (sign-off)
     - at least 0; at least 6 ps
     - +26.2; +8.0, +7.0 ps
     - +12.1; +7.1, +11.4 ps
   * - Power, sustained workload at 1.2 GHz
     - at most 53.5 mW
     - 52.54 mW
     - 52.53 mW
   * - Placed cells; cell area
     - at most 54,000; 8,600 um2
     - 51,537; 8,361.43 um2
     - 50,792; 8,285.67 um2

Every target holds but one. Of the 157 pins of each Liberty view, three inputs move by more than 0.3 fF or 10%
against release 1.4: ``m_axis_tready`` (1.258 to 0.890 fF at SS) and ``scan_en`` (1.439 to 0.872 fF) are
lower, because release 1.4 routed ``m_axis_tready``'s 4.3 um to its buffer on M2 and had ``scan_en``'s buffer
8.6 um from its pin, and ``s_axis_tdata[41]`` is 0.36 fF higher, its buffer legalized 4.6 um from the pin. The
few um from a pin to its buffer carry about a fifth of a fF per um, so the router's choice of layer there moves
a pin by up to 0.4 fF. The row stands in ``signoff/pending``.

The setup slack at SS fell from +26.2 to +12.1 ps, on the estimator's products (``bank_long`` into
``product_long_high``): the scanned bank's gated branch, whose gate V2 chose for the hold of the transfer from
``long_hold``, arrives 30 ps after the products' registers. The target is slack of at least 0, and no
exception was added. The gated branches end up to 16 ps from
the free tree after routing and the last stage's leaf swap, which took 112 leaves to RVT (26 in release 1.5);
the clock report's spread at SS is 29.0 ps, inside the tree's 30 ps. Hold repair took 542 delay cells
(release 1.5: 1,256), none on a loop path, and the loop's worst setup rose to +60.0 ps. The flow's last
stage, timing both corners in one session, reads an input port's register up to 3.3 ps worse at FF than
sign-off, since a session with both corners takes one reference pin for the port budgets; that costs delay
cells, not margin (run 32).

RTL freeze
----------

The RTL is frozen at commit e6b3819, because the routed design's reports call for no further
change to it. The 3:2 outline at 52% starting utilization then gives a die of 180.468 x 120.96 um
(21,829.4 um2) around a core of 173.988 x 116.64 um, and the die area is held as a goal of the
locked limits from then on. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

Up to release 1.0 the RTL gained named assertions alone. Each clock gate states when its bank has work,
and three invariants state why three mutants of the sign-off mutant report can't show at the ports. The
synthesized netlist was byte-identical, and so was the routed DEF.

Release 1.1 changes the RTL for power, and its reason is the sign-off power report of release 1.0 (run 10),
broken down in section Power: changes P1 to P6, with a clock gate on each RAM clock pin, no read for a
forwarded update, the configuration sets and the pattern table clocked by their writes, and the front-end
data banks loaded only with a sample. The outline, the pins, the RAM placement and the M7 bands stay as
frozen.

Release 1.2, the 1.1 GHz speed grade, changes no RTL: the 909 ps timing report of run 13 shows no path group
that misses (section Speed grade). Synthesis runs again for the new clock, and the layout is built anew inside
the frozen outline with the pins and M7 bands of release 1.1.

Release 1.3 changes one line of the estimator, the record's search-edge flag (section ECO). Its reason is a
failing test: the bench with the new rule in its reference model and the directed cases of bits 4 and 5 fails
on release 1.2's RTL (run 16), in five of its twelve runs. The frozen RTL stays as it is, and the change is a
patch that ``make`` applies to a copy. The layout is not built anew: the change goes into release 1.2's routed
layout as an ECO.

Release 1.4, the 1.2 GHz grade, starts from release 1.3's function, so the ECO's patches became the tree's RTL
and bench. It changes the estimator's blend (change G2, section Speed grade), and its reason is the budget at
833 ps of release 1.3's RTL (run 19), in which the blend is the one group that misses. The layout is built
anew inside the frozen outline with the pins and M7 bands of release 1.3.

Release 1.5 changes the RTL for power and area (changes R1 to R5, section Power and area recovery), and its
reason is the census of release 1.4's layout and record run: RAM accesses whose data no read uses, and
free-clock registers that load an unchanged value. No record, cycle of latency, port or register named in the
interface specification changes. The layout is built anew inside the frozen outline with the pins and M7
bands of release 1.4.

Release 1.6 changes no RTL: the census and the clock tree stage's reports of release 1.5 (section Views for
the top) call for changes of the flow alone. The layout is built anew inside the frozen outline with the pins
and M7 bands of release 1.5.

Release 1.7 changes the record output, and its reason is a failing test: a reset of one to three edges lets a
record in flight out of ``m_axis`` after reset, which the ``reset_readout`` run now shows on release 1.6's RTL
(design review row 53). The load hold adds three flops. The layout is built anew inside the frozen outline with
the pins and M7 bands of release 1.6.

Final figures
~~~~~~~~~~~~~

Release 1.0 was judged by the closure run (run 09) and the release run (run 10) on one routed layout,
release 1.1 by the record run (run 11) and its release run (run 12), release 1.2 by the record run (run 14)
and its release run (run 15), and release 1.3, the ECO on release 1.2's layout, by its record run (run 17)
and its release run (run 18). Release 1.3 has release 1.2's figures in every row of the table below but
these: 46,450 synthesized and 52,072 placed cells, a cell area 0.087 um2 larger, and power 15 nW higher
(55.7 mW either way). Release 1.4, the 1.2 GHz grade, was judged by its record run (run 22) and its release
run (run 24) on one routed layout, release 1.5, its power and area recovery, by its record run (run 27) and
its release run (run 28), release 1.6, the respin for views that the top can keep, by its record run (run
33) and its release run (run 34), and release 1.7 by its record run (run 37).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.4
     - Release 1.5
     - Release 1.6
     - Release 1.7
   * - Clock, func mode
     - 1000 ps
     - 1000 ps
     - 909 ps
     - 833 ps
     - 833 ps
     - 833 ps
     - 833 ps
   * - Die, core
     - 180.468 x 120.96 um (21,829.4 um2), core 173.988 x 116.64 um
     - the same, frozen
     - the same, frozen
     - the same, frozen
     - the same, frozen
     - the same, frozen
     - the same, frozen
   * - Synthesized cells, placed cells, registers
     - 46,542, 52,375, 12,478
     - 46,376, 53,220, 12,477
     - 46,449, 52,071, 12,477
     - 48,122, 56,405, 12,550
     - 47,345, 51,537, 12,103
     - 47,345, 50,792, 12,103
     - 48,225, 51,449, 12,106
   * - Utilization, final
     - 55.2%
     - 55.5%
     - 55.2%
     - 56.8%
     - 54.5%
     - 54.1%
     - 54.6%
   * - Setup slack, SS, func
     - +36.9 ps
     - +25.7 ps (accumulate loop +46.0 ps, was +63.5 ps)
     - +34.3 ps (accumulate loop +39.2 ps)
     - +15.4 ps (accumulate loop +28.6 ps)
     - +26.2 ps (accumulate loop +34.4 ps)
     - +12.1 ps (accumulate loop +60.0 ps)
     - +11.4 ps (accumulate loop +64.9 ps)
   * - Hold slack, FF, both modes
     - +8.1 ps
     - +6.9 ps
     - +7.0 ps
     - +7.0 ps
     - +8.0 ps (SS +7.0 ps)
     - +7.1 ps (SS +11.4 ps)
     - +6.7 ps (SS +19.5 ps)
   * - Setup slack, SS, shift
     - +5.63 ns
     - +5.66 ns
     - +5.65 ns
     - +5.68 ns
     - +5.70 ns
     - +5.69 ns
     - +4.73 ns, on ``scan_en``, now timed
   * - Clock insertion delay and skew (clock report)
     - SS 228.1 ps and 30.3 ps, FF 141.3 ps and 19.9 ps
     - SS 241.0 ps and 33.7 ps, FF 149.8 ps and 26.4 ps
     - SS 237.1 ps and 27.7 ps, FF 147.4 ps and 20.2 ps
     - SS 237.4 ps and 27.4 ps, FF 148.6 ps and 19.7 ps
     - SS 233.9 ps and 27.9 ps, FF 146.7 ps and 20.8 ps
     - SS 248.6 ps and 29.0 ps, FF 155.3 ps and 24.4 ps
     - SS 252.2 ps and 23.5 ps, FF 161.0 ps and 28.5 ps
   * - Flops and RAM clock pins behind clock gates
     - 9,529 of 12,478 flops (76.4%), 29 gates; RAM clock pins on the free clock
     - 9,529 of 12,477 flops (76.4%) and 17 of 17 RAM clock pins, 46 gates
     - the same as release 1.1
     - 9,529 of 12,550 flops (75.9%) and 17 of 17 RAM clock pins, 46 gates
     - 10,365 of 12,103 flops (85.6%) and 17 of 17 RAM clock pins, 55 gates
     - 10,365 of 12,103 flops (85.6%) and 17 of 17 RAM clock pins, 55 gates
     - 10,365 of 12,106 flops (85.6%) and 17 of 17 RAM clock pins, 55 gates
   * - Static IR drop, worst rail
     - 6.4 mV (0.91%)
     - 4.2 mV (0.59%)
     - 4.4 mV (0.63%)
     - 4.6 mV (0.66%)
     - 4.2 mV (0.60%)
     - 4.2 mV (0.60%)
     - 4.2 mV (0.61%)
   * - Power, sustained workload
     - 78.6 mW, of which 65.0 mW in the SRAMs
     - 52.4 mW, of which 40.5 mW in the SRAMs
     - 55.7 mW at 1.1 GHz, of which 42.6 mW in the SRAMs
     - 59.4 mW at 1.2 GHz, of which 44.7 mW in the SRAMs
     - 52.5 mW at 1.2 GHz, of which 39.7 mW in the SRAMs
     - 52.5 mW at 1.2 GHz, of which 39.7 mW in the SRAMs
     - 52.2 mW at 1.2 GHz, of which 39.7 mW in the SRAMs
   * - SLVT share
     - 8.9%
     - 10.9%
     - 10.9%
     - 13.3%
     - 11.1%
     - 10.5%
     - 10.5%
   * - Throughput, latency, lost samples
     - 4.0 pixels per cycle, 645 cycles, 0
     - the same
     - the same
     - 4.0 pixels per cycle, 646 cycles, 0
     - 4.0 pixels per cycle, 646 cycles, 0
     - 4.0 pixels per cycle, 646 cycles, 0
     - 4.0 pixels per cycle, 646 cycles, 0

Sizing parameter
----------------

``LANES`` sets the lanes of each correlator array and moves the cell count the most. It must
be even and within 24 to 40. The search range is ``-LANES/2`` to ``LANES/2 - 1`` bins, and each
lane sums ``64 - LANES`` bins. A wider search compares fewer bins. The default is 32. At
the first synthesis ``LANES`` is set to the accepted value whose placed cell count comes
nearest 52,000. The value chosen and the count it gave are in the run record of that
synthesis, and the README's table of targets and results repeats them.

Verification
------------

A bit-exact reference model in SystemVerilog is written from the interface specification
before the RTL. The self-checking testbench, written from the same specification, uses the
model as its scoreboard and checks every record. Each run prints its figures on lines that
begin with ``FIGURE``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``pixels_per_cycle``
     - Pixels taken per cycle with ``s_axis_tvalid`` high inside frames
     - at least 4.0
   * - ``lost_samples``
     - Expected minus reported sample counts, plus the bin RAM words that differ from the model
     - 0
   * - ``latency_cycles``
     - Cycles from the end-of-frame beat to the last record, printed only by runs that hold
       ``m_axis_tready`` high
     - at most 800

The sample counts of the records can't see an update lost in the accumulate loop, because
they come from a separate counter, a halved sum keeps the same minimum, and the u24 saturation
hides a loss. In the ``one_bin`` and ``workload`` runs the testbench also reads each bin
RAM word, as it stood before readout cleared it, through the project's own memory model, and
compares it with the model's unsaturated sums. Each word that differs counts as a lost sample.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives
   * - ``workload``
     - Sustained frames at 4 pixels per cycle with overlapping windows. It measures the
       throughput and gives the activity for power.
   * - ``one_bin``
     - A frame whose samples all fall in one bin of each window.
   * - ``gaps``
     - ``s_axis_tvalid`` gaps at every front-end depth and at grid-cell boundaries, a masked pixel
       in each of the last beats of a frame with a window at its bottom right corner, and a gain
       table rewritten between frames.
   * - ``stalls``
     - ``m_axis_tready`` low during readout and during window 7's estimate, with new settings and
       a start of frame as soon as ``s_axis_tready`` rises. A sweep then puts ``m_axis_tready``
       low at every offset from the end-of-frame beat to the last record (646 offsets from release 1.4) and holds
       records so that the stall starts at each of its seven possible points, with equal left and
       right gains so that one lost word moves the fit.
   * - ``shifts``
     - Profiles with known shifts of ``-LANES/2``, 0 and ``LANES/2 - 1``; the first frame holds the
       directed cases of the search-edge flag on curves that are not flat (minimum at lane 0, inside and at
       lane ``LANES - 1``).
   * - ``empty_flat``
     - Empty, flat and disabled windows, defocus saturation, contrast above ``2^18`` and the flat threshold
       at a window's contrast; its first frame holds the directed cases of an empty window and of a window
       with samples whose curve is flat, both with the least value at lane 0, which set the flat flag and
       not the search-edge flag.
   * - ``config``
     - Configuration between frames, and a start of frame or a configuration beat offered in the
       cycle after an end of frame.
   * - ``reset_frame``
     - A first reset of one edge from power-up, then reset in mid-frame, with beats offered in the first
       and second cycles of reset and in the first cycle after it.
   * - ``reset_readout``
     - Reset during readout and during an output stall. Resets of one to three edges, shorter than the
       reset tree, then start while window 0's record is held at the port with the record buffer full,
       and, with ``m_axis_tready`` high, at each of the four edges before a record is shown and at the
       edge where it is shown. A frame whose records are all checked follows each of them.

All runs together take under 40 seconds. The RTL holds a named assertion at each clock gate that relates
its enable to the work of its bank or RAM port, and a failing assertion fails the run. Beside the testbench,
checks of the project cover a count of each clock gate's enabled cycles against its cycles with work over
the workload run (for a RAM port also its access cycles, and an access with the gate closed fails), every
bench run again with the RAM read data unknown after each cycle without a read, as the kit states, a short
four-state simulation in which no control output is unknown after a reset of one edge or of four, a scan
shift simulation through each chain, the SLVT share, and the placed design against the floorplan and scan
targets (utilization, keep-outs, pin sides, macro orientation, chains and routing layers).

Results
-------

Cell counts, the chosen ``LANES``, utilization, timing, IR drop and the bench figures are
measured, not planned. Each run that decided something has a record under ``runs``, with the
table of all runs, and the README's table sets the targets against the latest results.
