Floorplan
=========

The macro is a 6:1 rectangle squeezed between the scheduler (north) and the
load and texture unit (south). Sixteen tiles stand in one row, in lane order
from west to east, all in R0, separated by channels that are blocked for
placement. A strip of top-level rows runs the full length above the tiles
and another below them. Data enters at the north edge, flows south through
the tiles and leaves at the south edge.

.. figure:: ../runs/lundy_alu_placed.png

   The placed top: tiles in red, the four broadcast groups in green, the
   constant store in purple at the north centre.

Tile
----

Inside the tile, data flows north to south: the input register and control
along the north edge, the register file below it, then the swizzle
crossbars, then the FMA slices with the transcendental unit beside them, and
the load and export registers along the south edge. Every port register is
fenced into a strip eight rows deep along its edge, so that the top's 60%
budget outside the tile holds. The port registers include the clock gate of
each edge, whose enable comes straight from a port. A strip holds no other
logic cell, and clock, repair and hold buffers are kept out of it as well.
After routing it also contains well taps, fill and decap, which have no
signal pins.

The tile's routed utilization must be 52% (50 to 54%), measured as the area
of every cell but fill and decap over the core area.
``flow/lundy_tile/outline.tcl`` sizes the core from the scan netlist as
``area * growth / 0.52`` at the plan's aspect of about 53 by 129, on the
placement grid. The growth is the one measured from the scan netlist to the
routed tile, taps included: 4.5% (3,798.7 to 3,963.4 um2 in
``runs/tile-04-route-slew.rst``). The plan's first guess of 15% left that
routed tile at 46.6%. The run of ``runs/tile-05-outline.rst`` derived:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized cells
     - 30,031 cells, 3,598.2 um2
   * - scan netlist
     - 3,798.7 um2 (2,750 flip-flops as SDFH)
   * - core needed
     - 7,633.9 um2
   * - tile (die)
     - 58.320 x 138.240 um
   * - core
     - 56.160 x 136.080 um, 7,642.3 um2
   * - expected routed utilization
     - 51.9%

The tile routes on M1 to M5. Its power grid has M1 and M2 follow-pins and
M5 straps that are its power pins. Bundle pins lie along the north edge with
``clk`` at its centre. Along the south edge ``ld_data`` and ``ex_data`` bits
alternate with bit 0 at the west end, so that each pair lies over the top's
load and export registers for that bit, with the load control between bits
31 and 32.

Top
---

``flow/lundy_alu/outline.tcl`` derives the die from the tile's LEF, the
channels, the strips and the margins, at a ratio of exactly 6:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - channel
     - 4.050 um
     - the plan's 4 um on the placement grid, at most 10 um
   * - tile pitch
     - 62.370 um
     - tile width plus channel
   * - north strip
     - 17.550 um
     - 12 um for about 360 wires at 64.2 tracks per um, 70% usable, then
       widened to reach 6:1
   * - south strip
     - 8.100 um
     - per-lane load and export registers and the shared control
   * - core
     - 994.140 x 163.890 um
     -
   * - die
     - 996.300 x 166.050 um, 165,436 um2
     - ratio 6.0000

The issue pins and the decoder sit at the centre of the north edge. The
broadcast runs east and west along the north strip to the four stage-B
groups, one over the middle of each group of four tiles, and each group
feeds its four tiles' north edges. The control registers, the counters and
the ``clk`` side of the AHB handshake stand just west of the centre group,
because the counters' read path runs between two handshake registers in one
cycle. The AHB slave and the reset synchronizer sit at the west end of the
north strip, next to the west pins.

Each lane's pins lie straight below its tile on the south edge, each at the
x of the tile pin it serves. The top's load and export registers for that
lane stand between them in the south strip. The lane's bit of
``ld_lane_mask`` enables that lane's clock gate, so it enters beside the
tile's ``ld_valid`` pin. The shared load and export control sits at the
centre of the south strip. Pins on the north and south edges are on M5, and
pins on the west edge are on M4.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``iss_valid``, ``iss_ready``, ``iss_lane_mask``, ``iss_bundle``
     - north
     - centre
   * - ``ld_data[64i+b]``, ``ex_data[64i+b]``
     - south
     - under tile i, at its ``ld_data[b]`` and ``ex_data[b]``
   * - ``ld_lane_mask[i]``
     - south
     - under tile i, at its ``ld_valid``
   * - ``scan_in[5i+c]``, ``scan_out[5i+c]`` (tile chains)
     - south
     - under tile i, at its ``scan_in[c]`` and ``scan_out[c]``
   * - ``ld_valid``, ``ld_ready``, ``ld_reg``, ``ld_wmask``, ``ex_valid``,
       ``ex_credit``, ``scan_in[80:86]``, ``scan_out[80:86]``
     - south
     - centre
   * - ``scan_in[87]``, ``scan_out[87]`` (the ``hclk`` chain)
     - south
     - west end
   * - ``clk``, ``rst_n``, ``scan_en``, ``hclk``, ``hresetn`` and the
       AHB-Lite slave port
     - west
     - beside the north strip

A pin at the centre lies within a tenth of the die width (99.6 um) of the
middle of its edge.

The top routes signals on M1 to M7. Over the tiles it uses M6 and M7 for
power, the clock trunk and the broadcast trunks, and M8 and M9 carry its
power mesh, fed at source points on the M9 straps at a 40 um pitch per
rail. The static IR-drop limit of 2% per rail is shared: 0.6% inside the
tile and 1.4% in the top, measured to the tile's pins.
