Lundy-ALU specification
=======================

Lundy-ALU is the shader ALU of one shader core in the cockpit processor's
embedded GPU. It accepts one 96-bit instruction bundle per cycle and executes
it on sixteen lanes at once. Each lane is one tile (``lundy_tile``) with its own
register file, three swizzle crossbars, a three-wide and a one-wide binary16
fused multiply-add unit and a transcendental unit. The top level
(``lundy_alu``) decodes the bundle, attaches the constant it selects,
broadcasts the result along the row of tiles, registers every port, schedules
the shared write port and holds the AHB-Lite registers.

The block is an ASAP7 hard macro closed at 937.5 MHz at the SS corner
(0.63 V, 100 C). Each bundle carries up to 64 FMAs (four components in
sixteen lanes) and 16 transcendental operations, so the block sustains 64
FMAs and 16 transcendentals per cycle.

The ports and registers are defined in :doc:`interface`. The physical plan is
in :doc:`floorplan`, the clocks, resets and timing budgets in :doc:`clocking`,
verification in :doc:`verification`, and the rules for the GPU top level in
:doc:`integration`. The review of this plan is in :doc:`design_review`.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Contents
   * - tile
     - ``lundy_tile``
     - 16, ``u_tile_0`` to ``u_tile_15``
     - 24,000
     - one lane
   * - top
     - ``lundy_alu``
     - 1
     - 14,000 of its own
     - issue, decode, constant store, broadcast, load and export
       registers, write-port arbitration, AHB-Lite slave, counters, resets

The tile is hardened once and placed sixteen times. There are no SRAMs. The
register file and the constant store are built from flip-flops.

The register count per lane is the parameter ``NUM_REGS`` of ``lundy_tile``,
planned at 16 and allowed from 12 to 20. It is set to 12, the value that
brings the tile nearest its planned 24,000 cells: the first synthesis gave
32,646 cells at 16 registers (29,654 without buffers), and each register
costs about 550 cells (see ``runs/``). Register indices are 5 bits wide
everywhere, so the encoding and the ports do not depend on it. A read of an
index at or above ``NUM_REGS`` returns zero and a write to it is dropped.

Data formats
------------

All arithmetic is IEEE 754 binary16. A vec4 is 64 bits with component x in
bits 15:0, y in 31:16, z in 47:32 and w in 63:48. Component ``i`` (0 to 3)
means x, y, z, w in that order, and bit ``i`` of every component mask
belongs to component ``i``.

Every arithmetic result that is a NaN is the canonical NaN ``0x7E00``.
Subnormal inputs and outputs are kept. Every result is rounded once, to
nearest with ties to even.

Bundle encoding
---------------

A bundle holds operation A, operation B, three source operands, a
transcendental operation and an export flag. Bits 95:91 are reserved. They
should be zero and are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``split``
     - 0: vec4 (A on xyzw). 1: 3+1 (A on xyz, B on w). 2: 2+2 (A on xy, B on
       zw). 3: reserved, executed as vec4.
   * - 3:2
     - ``a_op``
     - operation A: 0 FMA, 1 MUL, 2 ADD, 3 MOV
   * - 8:4
     - ``a_dst``
     - destination register of A
   * - 12:9
     - ``a_mask``
     - component write mask of A
   * - 14:13
     - ``b_op``
     - operation B, coded as ``a_op``
   * - 19:15
     - ``b_dst``
     - destination register of B
   * - 23:20
     - ``b_mask``
     - component write mask of B
   * - 39:24
     - ``src0``
     - source 0, in the source format below
   * - 55:40
     - ``src1``
     - source 1
   * - 71:56
     - ``src2``
     - source 2
   * - 75:72
     - ``const_index``
     - constant store entry that a source with ``const`` set reads
   * - 78:76
     - ``x_op``
     - transcendental: 0 none, 1 RCP, 2 RSQ, 3 LOG2, 4 EXP2, 5 SIN, 6 COS,
       7 none
   * - 80:79
     - ``x_comp``
     - component of source 0 after swizzle, ``abs`` and ``neg`` that the
       transcendental reads
   * - 85:81
     - ``x_dst``
     - destination register of the transcendental result
   * - 89:86
     - ``x_mask``
     - component write mask of the transcendental result
   * - 90
     - ``export``
     - export source 0 after swizzle, ``abs`` and ``neg``

Each 16-bit source field has this layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``reg``
     - register index
   * - 5
     - ``const``
     - read the constant store entry ``const_index`` instead of a register
   * - 13:6
     - ``swizzle``
     - two bits per result component: bits 7:6 select the source component
       for x, 9:8 for y, 11:10 for z, 13:12 for w
   * - 14
     - ``abs``
     - clear the sign bit of every component
   * - 15
     - ``neg``
     - invert the sign bit of every component, after ``abs``

Swizzle, ``abs`` and ``neg`` are bit operations. They apply to NaNs and
infinities like any other value and do not canonicalize.

Execution
---------

Sources
~~~~~~~

Each of the three sources reads one register (or the bundle's constant) as a
vec4, then permutes its components by ``swizzle``, then applies ``abs`` and
``neg``. The register file is read as it stands after the bundle's edge
``k+3`` (see `Pipeline`_), so it reflects every write made at that edge or
earlier.

FMA pair
~~~~~~~~

Four FMA slices compute one component each. Slice ``i`` computes the
operation that owns component ``i`` under ``split``, with ``a``, ``b`` and
``c`` taken from component ``i`` of sources 0, 1 and 2.

.. list-table::
   :header-rows: 1

   * - Operation
     - Result
   * - FMA
     - ``a * b + c``
   * - MUL
     - ``a * b + (-0)``
   * - ADD
     - ``a * 1 + c``
   * - MOV
     - ``a * 1 + (-0)``

Every operation is one fused multiply-add as IEEE 754 defines
fusedMultiplyAdd for binary16, with one rounding to nearest even, so MUL and
ADD are correctly rounded products and sums and MOV returns ``a`` except
that a NaN becomes ``0x7E00``. The special cases follow IEEE 754: an invalid
operation (``0 * inf``, ``inf - inf``) and every NaN operand give ``0x7E00``,
overflow gives an infinity, and an exact zero sum is ``+0`` unless both
addends are negative zeros (``-0``).

Operation A writes register ``a_dst`` through write port W0 with the mask
``a_mask`` limited to A's components. Operation B writes ``b_dst`` through
W1 with ``b_mask`` limited to B's components. In vec4 mode B writes nothing
and ``b_op``, ``b_dst`` and ``b_mask`` are ignored.

Transcendental slot
~~~~~~~~~~~~~~~~~~~

The transcendental unit reads component ``x_comp`` of source 0 after swizzle,
``abs`` and ``neg``, computes one function of it and writes the scalar result
through write port W2 to every component of register ``x_dst`` set in
``x_mask``. SIN and COS take their argument in half-turns: SIN computes
sin(pi x) and COS computes cos(pi x). The algorithm is given in
`Transcendental algorithm`_. Results are bit-exact with the reference model,
which implements that algorithm.

Export
~~~~~~

A bundle with ``export`` set sends source 0 after swizzle, ``abs`` and
``neg``, for every active lane, to the export port. Lanes that are not active
in the bundle export zero. The bundle produces exactly one transfer on the
export port, whatever its lanes, and takes one export credit.

Lanes
~~~~~

A bundle is active in lane ``i`` when bit ``i`` of the issue lane mask and
bit ``i`` of the ``LANE_EN`` register are both set. A lane that is not active
writes no register and exports zero. Every bundle uses one value of
``LANE_EN``, the one that stands after its acceptance edge ``k``.

Write ports
~~~~~~~~~~~

Each register component has three write ports. When two of them write the
same component of the same register at the same edge, W0 wins over W1 and W1
over W2. The scheduler is expected to avoid this. Load returns also use W2.
The top never lets a load return and a transcendental result meet on W2 (see
`Load returns`_). At tile level, where the tile's test bench can drive both, a
transcendental with a nonzero ``x_mask`` takes W2 at its write edge and the
load return's write at that edge is lost, even if ``x_dst`` is out of range.
A transcendental with a zero ``x_mask`` leaves W2 to the load. A bundle with
``bc_valid`` low writes nothing and leaves W2 to the load.

Pipeline
--------

Edge ``k`` is the clock edge at which ``iss_valid`` and ``iss_ready`` are
both high. Every accepted bundle runs at fixed latencies: no stage after I
ever holds a bundle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
     - Work
   * - k
     - I
     - top, north centre
     - bundle and lane mask captured by the issue register
   * - k+1
     - D
     - top, north centre
     - decode, constant read, lane valids, W2 schedule
   * - k+2
     - B
     - top, four group points
     - broadcast repeat registers, one copy for each group of four tiles
   * - k+3
     - T
     - tile, north edge
     - tile input register
   * - k+4
     - R
     - tile
     - register read, constant select, three crossbars, ``abs`` and
       ``neg``, into the operand registers
   * - k+5 to k+8
     - F1 to F4
     - tile
     - FMA; F4 is the result register
   * - k+9
     - W
     - tile
     - register file written through W0 and W1
   * - k+5 to k+10
     - X1 to X6
     - tile
     - transcendental; X6 is the result register
   * - k+11
     - W
     - tile
     - register file written through W2
   * - k+5
     - E
     - tile
     - tile export register
   * - k+6
     - E
     - top, south strip
     - export port registers; ``ex_valid`` is high in the cycle after k+6

The latencies from the issue port to the register write are therefore 9
cycles for an FMA and 11 for a transcendental, within the bounds of 11 and
16. A bundle reads the register file as it stands after its own edge
``k+3``, so a register written by an FMA of the bundle accepted at edge
``j`` is read by a bundle accepted at edge ``j+6`` or later, and a
transcendental result by a bundle accepted at ``j+8`` or later. The
scheduler's scoreboard covers every dependency. There is no bypass network.

The latencies are measured at the ports as the shortest dependent issue
distance plus the issue-to-read offset of 3 cycles: 6 + 3 = 9 for an FMA and
8 + 3 = 11 for a transcendental.

Issue flow control
------------------

``iss_ready`` is a register. It is high in a cycle only if an export credit
is free for a bundle accepted at the end of that cycle. Every bundle waits
for ``iss_ready``, with or without ``export``, because ``iss_ready`` cannot
depend on the bundle. The only reasons for ``iss_ready`` to be low are the
core reset and a credit count of zero.

The credit counter is 5 bits wide, is zero after the core reset and
saturates at 31. At each edge it adds the ``ex_credit`` pulse registered at
the edge before and subtracts one for an export bundle accepted at that
edge. ``iss_ready`` is registered from the counter's new value, so a credit
returned with ``ex_credit`` high in the cycle before edge ``c`` is usable by
a bundle accepted at edge ``c+2``.

The credit loop is 10 cycles: an export bundle accepted at edge ``k`` drives
``ex_valid`` in the cycle after ``k+6``. A receiver that registers its credit
return on the edge at which it samples ``ex_valid`` (``k+7``) raises
``ex_credit`` in the cycle after ``k+7``. The block samples it at ``k+8``,
counts it at ``k+9``, and a bundle accepted at ``k+10`` can use it. Such a
receiver sustains one export per cycle if it grants 10 credits or more.

Load returns
------------

A load return writes ``ld_data`` lane by lane into register ``ld_reg``, for
the components set in ``ld_wmask`` and the lanes set in ``ld_lane_mask``,
through W2. ``LANE_EN`` does not gate load returns. The load unit alone
decides which lanes receive data.

A load return accepted at edge ``L`` (``ld_valid`` and ``ld_ready`` high) is
held in the top's port registers at ``L``, in the tile's load register at
``L+1``, and written to the register file at ``L+2``. It is read by every
bundle accepted at edge ``L-1`` or later.

``ld_ready`` is a register. It is high in a cycle exactly when the core is
out of reset at the edges that start and end the cycle and W2 is free at the
edge two cycles after the one that would accept the load. Transcendental
writes have priority on W2 because their latency is fixed. The write-port
arbiter knows each transcendental write from stage D, eight cycles or more
before it happens, which is more than the three that ``ld_ready`` needs. W2
is taken in every lane by every bundle whose ``x_op`` is 1 to 6, whatever its
lanes. A stream of bundles that all carry a transcendental therefore holds
``ld_ready`` low.

Transcendental algorithm
------------------------

Each function reduces its argument to a table segment and an offset, reads
three coefficients, evaluates a quadratic in exact integer arithmetic and
rounds the result once to binary16.

Table
~~~~~

The table has 7 functions of 32 segments each. Entry ``{t[2:0], s[4:0]}``
holds the coefficients ``c0`` (23 bits, unsigned), ``c1`` (19 bits, two's
complement) and ``c2`` (14 bits, two's complement) of function ``t`` on
segment ``s``, each with 22 fraction bits. Entries 224 to 255 are zero and
unused.

.. list-table::
   :header-rows: 1

   * - ``t``
     - Function ``g(v)`` on ``v`` in [0, 1)
   * - 0
     - 1 / (1 + v)
   * - 1
     - 1 / sqrt(1 + v)
   * - 2
     - 1 / sqrt(2 (1 + v))
   * - 3
     - log2(1 + v)
   * - 4
     - 2^v
   * - 5
     - sin(pi v / 2)
   * - 6
     - cos(pi v / 2)

On segment ``s``, which covers ``v`` from ``a = s/32`` to ``a + 1/32``, the
quadratic passes through ``g`` at the start, the middle and the end of the
segment: ``c0 = g(a)``, ``c1 = -3 g0 + 4 g1 - g2`` and
``c2 = 2 g0 - 4 g1 + 2 g2``, where ``g0``, ``g1`` and ``g2`` are ``g`` at
``a``, ``a + 1/64`` and ``a + 1/32``. Each coefficient is rounded to 22
fraction bits (``floor(c * 2^22 + 0.5)``). The table is generated by
``tools/gen_xcu_coeff.tcl`` into ``rtl/lundy_xcu_coeff_pkg.sv``, which both
the RTL and the reference model read.

Evaluation
~~~~~~~~~~

The reduced argument gives the segment ``s`` (5 bits) and the offset ``D``
(12 bits, unsigned). The quadratic is evaluated exactly, without
truncation::

    Y = c0 * 2^24 + c1 * D * 2^12 + c2 * D^2
      = (c1 * 2^12 + c2 * D) * D + c0 * 2^24

``Y`` is a non-negative integer below ``2^47`` that approximates ``g``
scaled by ``2^46``. The RTL forms the three terms in one carry-save tree
and adds them in the next stage. Any order gives the same integer.

Rounding
~~~~~~~~

Every finite result is ``(-1)^n * Y * 2^P`` for an integer ``Y`` and scale
``P``. It is rounded once to binary16, to nearest with ties to even, with
subnormal results kept, results of magnitude ``2^16`` or more after rounding
becoming infinity, and results that round to zero giving a zero of sign
``n``.

Argument reduction
~~~~~~~~~~~~~~~~~~

A finite nonzero input is ``(-1)^sx * (1 + m / 1024) * 2^E`` with ``m`` in
0 to 1023 and ``E`` in -24 to 15. Subnormal inputs are normalized first. The
columns give the table ``t``, the segment ``s``, the offset ``D`` and the
result's scale and sign.

.. list-table::
   :header-rows: 1

   * - Function
     - ``t``
     - ``s``
     - ``D``
     - Result
   * - RCP
     - 0
     - ``m[9:5]``
     - ``{m[4:0], 7'b0}``
     - ``n = sx``, ``P = -E - 46``
   * - RSQ, ``E`` even
     - 1
     - ``m[9:5]``
     - ``{m[4:0], 7'b0}``
     - ``n = 0``, ``P = -E/2 - 46``
   * - RSQ, ``E`` odd
     - 2
     - ``m[9:5]``
     - ``{m[4:0], 7'b0}``
     - ``n = 0``, ``P = -(E-1)/2 - 46``
   * - LOG2
     - 3
     - ``m[9:5]``
     - ``{m[4:0], 7'b0}``
     - ``Z = E * 2^46 + Y``; ``n = (Z < 0)``, magnitude ``|Z|``, ``P = -46``
   * - EXP2
     - 4
     - ``v[15:11]``
     - ``{v[10:0], 1'b0}``
     - ``n = 0``, ``P = e - 46``
   * - SIN, COS
     - 5 or 6
     - ``v[22:18]``
     - ``v[17:6]``
     - ``P = -46``, ``n`` as below

EXP2 reduces its argument to ``X = floor(x * 2^16)``, an exact floor toward
minus infinity of a signed integer, with ``e = floor(X / 2^16)`` and
``v = X mod 2^16``. Inputs of magnitude 32 or more skip the table: positive
ones give ``+inf`` and negative ones ``+0``.

SIN and COS reduce the magnitude ``|x|`` to ``U = (|x| * 2^24) mod 2^25``,
which is exact for every binary16 value, then take the quadrant
``q = U[24:23]`` and ``v = U[22:0]``. COS adds one to ``q`` (modulo 4). An
even ``q`` reads table 5 and an odd ``q`` table 6. The result is negative
when ``q`` is 2 or 3, and SIN inverts that sign for a negative ``x``. A zero
``Y`` gives ``+0`` for COS, and for SIN a zero with the sign of ``x``.

Special inputs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Function
     - NaN
     - +inf
     - -inf
     - +0
     - -0
     - negative finite
   * - RCP
     - ``0x7E00``
     - +0
     - -0
     - +inf
     - -inf
     - by the table
   * - RSQ
     - ``0x7E00``
     - +0
     - ``0x7E00``
     - +inf
     - -inf
     - ``0x7E00``
   * - LOG2
     - ``0x7E00``
     - +inf
     - ``0x7E00``
     - -inf
     - -inf
     - ``0x7E00``
   * - EXP2
     - ``0x7E00``
     - +inf
     - +0
     - 1.0
     - 1.0
     - by the table
   * - SIN, COS
     - ``0x7E00``
     - ``0x7E00``
     - ``0x7E00``
     - by the table
     - by the table
     - by the table

Accuracy
~~~~~~~~

The accuracy against the exact functions is measured by
``tools/xcu_accuracy.py`` over all 65,536 inputs of each function, on the
reference model's results. An error is counted in units in the last place
(ulp) of the exact result's binade, subnormal binade included. RCP, RSQ, EXP2
and LOG2 are within 1 ulp. SIN and COS are within 1 ulp or within ``2^-12``
absolute. The measured worst cases are in ``runs/xcu_accuracy.txt``.

Clock gating and power
----------------------

Every clock gate is the kit's ICG behind the wrapper ``lundy_clock_gate``,
with the enable on ``ENA`` and ``scan_en`` on ``SE`` so that scan shift
clocks every flip-flop. The register file is gated per register component,
the constant store per entry, and pipeline registers by their stage's valid.

Reset state
-----------

Every flip-flop with a reset uses a synchronous reset, because the kit's scan
flip-flops have no asynchronous reset. Control state (valids, counters,
credits, ready flags, handshake state, ``LANE_EN``) is reset. Data registers
are not: the register file, the constant store and pipeline data keep their
contents through a reset and are undefined after power-up, so software
writes a register or a constant before reading it. Reset behaviour is
specified in :doc:`clocking`.

RTL freeze
----------

The RTL in ``rtl/`` is frozen as last changed in commit ``48f53be``. Both
levels have been taken from it to GDS and signed off, and the mutant bars
are met (``runs/top-13-reset.rst``). No case of :doc:`design_review` stays
open. A later change to ``rtl/`` needs a reason
from a run report, a review or a failing test, named in its commit message.
