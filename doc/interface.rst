Lamoille-PDAF interface
=======================

``lamoille_pdaf`` takes a staggered-HDR RAW stream of four 12-bit pixels per beat on an
AXI4-Stream slave, collects phase-detection statistics in eight focus windows and sends one
64-bit record per window and frame on an AXI4-Stream master. Every port is synchronous to
``clk``, the only clock. Configuration arrives on the pixel stream between frames.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - Clock, 1.2 GHz (833 ps) in functional mode, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset, active low.
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - east
     - Beat ready. High throughout a frame.
   * - ``s_axis_tdata``
     - in
     - 48
     - west
     - Pixel beat: pixel ``p`` (0 to 3) in bits ``12p+11:12p``. Configuration beat: address in
       bits 47:32, data in bits 31:0.
   * - ``s_axis_tuser``
     - in
     - 4
     - west
     - Bit 0 start of frame, bit 1 end of frame, bit 2 short-exposure line, bit 3
       configuration beat.
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - Last beat of a line.
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - Record valid.
   * - ``m_axis_tready``
     - in
     - 1
     - west
     - Record ready (statistics DMA).
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - Record.
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - Set on the last record of a frame (window 7).
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable. Held low in functional operation. Also the test enable of every
       clock gate.
   * - ``scan_in``
     - in
     - 16
     - west
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - east
     - Scan chain outputs. Tied low in the RTL and connected when the chains are stitched.

The parameter ``LANES`` sets the number of lanes in each correlator array. It must be even and
within 24 to 40. The search range is ``-LANES/2`` to ``LANES/2 - 1`` bins.

Every input goes straight to a register and every output comes straight from a register.

Handshakes
----------

A beat is taken at a rising edge of ``clk`` at which ``s_axis_tvalid``, ``s_axis_tready`` and
``rst_n`` are all high. A record is delivered at an edge at which ``m_axis_tvalid`` and
``m_axis_tready`` are high. While ``m_axis_tvalid`` is high and ``m_axis_tready`` is low, the
record and ``m_axis_tlast`` are held.

Beats and frames
----------------

A beat with ``s_axis_tuser[3]`` set is a configuration beat. Any other beat is a pixel beat.

A frame begins with a pixel beat that has ``s_axis_tuser[0]`` set and is taken while no frame
is open. It ends with a pixel beat that has ``s_axis_tuser[1]`` set. A single beat with both
bits set is a frame of one beat. Inside a frame, ``s_axis_tuser[0]`` is ignored. Outside a
frame, a pixel beat without ``s_axis_tuser[0]`` is dropped, and a configuration beat is
applied. Inside a frame, a configuration beat is dropped whole, its ``s_axis_tlast`` and
``s_axis_tuser`` included, and counts as no pixel. A
configuration beat never starts or ends a frame, whatever its ``s_axis_tuser[1:0]``.

Pixel coordinates
~~~~~~~~~~~~~~~~~

Each pixel beat of a frame belongs to a line, and each line to one exposure, given by ``s_axis_tuser[2]`` of
the beat (0 long, 1 short). Every beat of a line must carry the same exposure bit. ``s_axis_tlast`` marks the last beat of a line. The horizontal beat
index ``bx`` counts the beats of a line from 0. It is cleared by the start-of-frame beat (which
has ``bx = 0``) and after every beat with ``s_axis_tlast``. Each exposure has its own line
index ``y``, counted from 0 at the start of the frame and incremented after a beat of that
exposure with ``s_axis_tlast``. Pixel ``p`` of a beat has ``x = 4 bx + p``. Both ``x`` and ``y``
are 13 bits wide and wrap at 8192.

Pixel extraction
~~~~~~~~~~~~~~~~

The pattern table holds 16 x 16 entries of two bits. The entry of pixel ``(x, y)`` is row
``y mod 16``, column ``x mod 16``.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - Not a phase-detection pixel
   * - 1
     - Left-masked pixel
   * - 2
     - Right-masked pixel
   * - 3
     - Not a phase-detection pixel

A beat gives at most one sample. It is the lowest-numbered pixel of the beat whose code is 1
or 2. Other masked pixels of the same beat are ignored, so the pattern should mark at most
one pixel in each group of four columns of a row.

For the sample's raw pixel ``raw``:

- the value is ``v = max(raw - BLACK_LEVEL, 0)`` (unsigned 12 bits),
- the sample is saturated when it is on a long-exposure line and ``raw > SAT_THRESHOLD``,
- its gain cell is ``16 row + column``, with ``column = min(x >> GRID_X_SHIFT, 15)`` and
  ``row = min(y >> GRID_Y_SHIFT, 11)``,
- its gain ``g`` is the left gain of that cell for a left-masked pixel and the right gain for a
  right-masked pixel (u2.14),
- its normalized value is ``n = min((v g + 8192) >> 14, 16383)`` (u14, rounded half up and
  saturated).

Accumulation
~~~~~~~~~~~~

A sample enters window ``w`` when bit ``w`` of ``WINDOW_ENABLE`` is set and

- ``x >= X_START`` and ``(x - X_START) >> BIN_SHIFT <= 63``,
- ``Y_START <= y < Y_END``.

Its bin is ``b = (x - X_START) >> BIN_SHIFT``. Each window keeps 64 bins for each exposure.
Each bin holds a left sum and a right sum (u24) and a saturation count (u16). A left-masked
sample adds ``n`` to the left sum of its bin, a right-masked sample to the right sum. A
saturated sample adds 1 to the saturation count. Every sum and count stops at its largest
value. Each window also counts its samples of both exposures (u16, stops at 65535).

Every sample of a frame reaches every window that it matches, with no loss, for any pattern of
gaps in ``s_axis_tvalid`` and any number of consecutive updates of one bin.

The bin RAM word of bin ``b`` of exposure ``e`` is at address ``64 e + b``. It holds the left sum
in bits 23:0, the right sum in bits 47:24 and the saturation count in bits 63:48.

Configuration
-------------

A configuration beat writes the 32-bit data to the address in ``s_axis_tdata[47:32]``. Bits
above a register's fields are ignored, and so are addresses not in the table. Configuration
registers can't be read back.

Frame settings are written to shadow registers and copied to the active set when a
start-of-frame beat is taken. That beat and the rest of its frame use the new values. The
pattern table and the gain table are written in place. Because configuration beats are taken
only between frames, they take effect at the next frame. A configuration beat is complete
before the next beat is processed, so a start of frame in the cycle after it uses its value.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Description
   * - 0x0000
     - ``BLACK_LEVEL``
     - 11:0
     - 0
     - Subtracted from every sample
   * - 0x0001
     - ``SAT_THRESHOLD``
     - 11:0
     - 4095
     - Long-exposure raw values above it are saturated
   * - 0x0002
     - ``GRID``
     - 3:0 ``GRID_X_SHIFT``, 7:4 ``GRID_Y_SHIFT``
     - 9, 9
     - Gain cell size in pixels, as powers of two
   * - 0x0003
     - ``EXPOSURE_RATIO``
     - 11:0
     - 16
     - Long to short exposure ratio (u8.4)
   * - 0x0004
     - ``SCALE_SHIFT``
     - 4:0
     - 8
     - Right shift from the u24 bin sums to the u16 profiles
   * - 0x0005
     - ``BLEND_SHIFT``
     - 4:0
     - 0
     - Right shift of the saturation total that gives the blend weight
   * - 0x0006
     - ``FLAT_THRESHOLD``
     - 23:0
     - 0
     - A curve whose contrast is at most this value is flat
   * - 0x0007
     - ``WINDOW_ENABLE``
     - 7:0
     - 0
     - Bit ``w`` enables window ``w``
   * - 0x0010 + 4w
     - ``WINDOW_X``
     - 12:0 ``X_START``, 18:16 ``BIN_SHIFT``
     - 0, 0
     - First column and bin width (``2^BIN_SHIFT`` pixels) of window ``w``
   * - 0x0011 + 4w
     - ``WINDOW_Y``
     - 12:0 ``Y_START``, 28:16 ``Y_END``
     - 0, 0
     - First line and the line after the last of window ``w``
   * - 0x0012 + 4w
     - ``WINDOW_GAIN``
     - 15:0
     - 0x0100
     - Conversion gain of window ``w`` (signed s7.8)
   * - 0x0100 + r
     - ``PATTERN``
     - 31:0
     - 0
     - Row ``r`` (0 to 15) of the pattern table, column ``c`` in bits ``2c+1:2c``. Written in place.
   * - 0x0200 + i
     - ``GAIN``
     - 15:0 left, 31:16 right
     - kept
     - Gains of cell ``i`` (0 to 191) in the gain RAM (u2.14). Written in place. Undefined at
       power-up and kept through reset.

``BLACK_LEVEL`` to ``WINDOW_GAIN`` are frame settings with a shadow copy. Address 0x0013 + 4w is
not used.

After each frame
----------------

Readout
~~~~~~~

Readout of a frame starts once its last sample has been written to the bins and every record
of the previous frame has been delivered. At that point the frame settings that readout and
estimation use, and the eight sample counts, are copied into a frame-result set, and the
sample counts are cleared. Readout and estimation read only that set, so configuration beats
and a new frame cannot change the records of a frame already taken.

Each window's bins, of enabled and disabled windows alike, are read in two slots of 64
cycles, the long exposure first, and each bin is cleared behind its read. The left and right sums become u16 profiles:

- long exposure: ``P = min(S >> SCALE_SHIFT, 65535)``,
- short exposure: ``P = min((S EXPOSURE_RATIO) >> (SCALE_SHIFT + 4), 65535)``.

The saturation total of a window is the sum of the saturation counts of its 64 long-exposure
bins.

Correlation
~~~~~~~~~~~

For each exposure, ``Lp[b]`` and ``Rp[b]`` are the left and right profiles. Lane ``k`` (0 to
``LANES - 1``) tests the shift ``d = k - LANES/2`` and sums

``SAD[k] = sum over b from LANES/2 to 63 - LANES/2 of |Lp[b] - Rp[b + d]|``

which stops at ``2^24 - 1``. Each lane sums ``64 - LANES`` terms, and no term reads a bin outside
0 to 63.

Estimation
~~~~~~~~~~

With ``SADL`` and ``SADS`` the long and short sums of a lane, and ``T`` the saturation total:

- blend weight ``W = min(T >> BLEND_SHIFT, 256)``,
- curve ``C[k] = (SADL[k] (256 - W) + SADS[k] W + 128) >> 8``,
- ``k0`` is the lane with the least ``C``, the lowest lane on a tie, and ``Cmin``, ``Cmax`` are
  the least and greatest values of ``C``,
- the curve is flat when ``Cmax - Cmin <= FLAT_THRESHOLD``,
- the minimum is at the search edge when ``k0`` is 0 or ``LANES - 1``; the fit is skipped there,
- away from the edge, with ``cm = C[k0 - 1]``, ``c0 = C[k0]``, ``cp = C[k0 + 1]`` and
  ``D = cm + cp - 2 c0``, the fit offset is ``floor((64 (cm - cp) + D) / (2 D))`` in 1/64 bin
  (the parabola's vertex, rounded half up, within -32 to 32). At the edge, or where ``D = 0``,
  the offset is 0,
- phase ``= 64 (k0 - LANES/2) + offset``, saturated to s16,
- defocus ``= floor((phase CONV_GAIN + 128) / 256)``, saturated to s16 (rounded half up),
- confidence ``= min(floor(256 (Cmax - Cmin) / Cmax), 255)``, and 0 when ``Cmax`` is 0.

A flat curve gives phase, defocus and confidence of 0. A flat curve has no minimum, so it never
sets the search-edge flag: the flag is set when ``k0`` is 0 or ``LANES - 1`` **and the curve is not
flat** (release 1.3). An empty window's curve is all zeros, and so flat: its record has the flat flag
and not the search-edge flag.

Up to release 1.2 the search-edge flag followed ``k0`` alone, so a flat curve whose least value
lay at lane 0, every empty window among them, set it too, and a consumer had to mask bit 4 with
bit 5. The change moves no other field, no latency and no flow control.

Records
~~~~~~~

Each frame gives eight records, one per window in window order, and ``m_axis_tlast`` is set on
window 7's.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - window
     - Window index
   * - 3
     - empty
     - The window's sample count is 0
   * - 4
     - search edge
     - The minimum is at the search edge (``k0`` is 0 or ``LANES - 1``) and the curve is not flat.
       Up to release 1.2 it was set on flat curves too (section Estimation)
   * - 5
     - flat
     - The curve is flat
   * - 6
     - sums saturated
     - A left or right bin sum of the window reached ``2^24 - 1``, a profile value before the
       clamp exceeded 65535, or a lane sum stopped at ``2^24 - 1``. A saturation count that stops
       at 65535 does not set it
   * - 7
     - disabled
     - The window was disabled in the frame
   * - 23:8
     - defocus
     - Phase times conversion gain (s16)
   * - 39:24
     - phase
     - Phase in 1/64 bin (s16)
   * - 47:40
     - confidence
     - Curve contrast (u8)
   * - 63:48
     - sample count
     - Samples of both exposures that entered the window (u16, stops at 65535)

A disabled window's record has only the window index and the disabled flag set, and every
other field 0.

Flow control
------------

``s_axis_tready`` is high from the end of the reset clear until a frame's end-of-frame beat is
taken, and falls at that edge, so no beat is taken in the cycle after an end-of-frame beat. It
rises again once readout has read and cleared every bin of the frame. A start of frame can
therefore never find the block busy, and ``s_axis_tready`` never drops inside a frame. Between
frames, configuration beats are taken at one a cycle.

A low ``m_axis_tready`` stalls readout, correlation and estimation together once the record
buffer, which holds two records, is full. Nothing is lost, and the records keep their order. A stall during readout
keeps ``s_axis_tready`` low for as long as the readout is held.

With ``m_axis_tready`` high since the previous frame's end-of-frame beat, the last record of every
frame is delivered at most 800 cycles after its end-of-frame beat is taken. Readout of a frame
begins once the previous frame's records have been delivered.

Reset
-----

At every edge at which ``rst_n`` is low the block is in reset. From the first such edge,
``s_axis_tready`` and ``m_axis_tvalid`` are low, and no beat is taken at an edge at which
``rst_n`` is low, whatever ``s_axis_tready`` showed in the cycle before. Reset:

- closes any open frame, drops the beats in the front end and the records in flight,
- loads the reset values of every configuration register and of the pattern table, in the
  shadow and the active set,
- clears the sample counts, and clears every bin of every window in 128 cycles after ``rst_n``
  rises, with ``s_axis_tready`` low until that clear has ended,
- keeps the gain RAM contents.

``s_axis_tready`` rises after the 133rd edge at which ``rst_n`` is high, for any length of reset, so
a beat offered in the first cycle after reset is not taken. ``m_axis_tvalid`` stays low after reset
until a frame taken after it has records. A record shown with ``m_axis_tready`` high at the first
edge of reset is delivered. The frame's later records are dropped, so its records end without
``m_axis_tlast``. The first frame after
reset must be preceded by configuration beats for the windows, the pattern table and the gain
table, because the gain RAM is undefined at power-up.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Consecutive samples update one bin
     - Every update is applied in order. The result is the sum of all of them.
   * - A gap in ``s_axis_tvalid`` between two samples of different gain cells
     - Each sample is multiplied by its own gain.
   * - The beat after an end-of-frame beat
     - Not taken, because ``s_axis_tready`` is low in that cycle.
   * - Configuration beat inside a frame
     - Dropped whole, with its ``s_axis_tlast`` and ``s_axis_tuser``.
   * - Configuration beat between frames
     - Applied. Frame settings take effect at the next start of frame, the pattern and gain tables
       at once.
   * - Configuration or start of frame while a frame's records are still being estimated or
       held by ``m_axis_tready``
     - The records of the earlier frame keep its own settings and counts.
   * - Readout read and clear of a bin
     - The bin is read and then written with zero. The next frame starts with every bin at zero.
   * - End of frame while the previous frame's records are stalled at ``m_axis``
     - Readout waits until they are delivered. ``s_axis_tready`` stays low until the new readout
       has cleared every bin.
   * - ``m_axis_tready`` low during readout
     - Readout, correlation and estimation stop together. No bin read is lost.
   * - Reset during a frame or during readout
     - The frame and its records are lost, but for a record shown with ``m_axis_tready`` high at the
       first edge of reset. The next frame starts after the clear.
   * - Window settings overlap
     - Each window accumulates independently. A sample can enter all eight windows.
