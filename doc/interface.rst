Interface
=========

This chapter defines what is seen at the ports of ``lundy_alu`` and
``lundy_tile`` and in the AHB-Lite registers, fully enough to verify the
block from. Edge numbers refer to rising edges of ``clk`` unless an AHB
transfer is described, and edge ``k`` is always a bundle's acceptance edge.
The bundle encoding and the execution rules are in :doc:`spec`.

Top ports
---------

Every top port is registered in the top next to its pin, so no path runs
from a port to a tile or from port to port without a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, synchronized inside
   * - ``hclk``
     - in
     - 1
     -
     - west
     - AHB clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - west
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``iss_valid``
     - in
     - 1
     - ``clk``
     - north
     - a bundle is offered
   * - ``iss_ready``
     - out
     - 1
     - ``clk``
     - north
     - the block accepts a bundle at the end of this cycle if offered
   * - ``iss_bundle``
     - in
     - 96
     - ``clk``
     - north
     - the bundle
   * - ``iss_lane_mask``
     - in
     - 16
     - ``clk``
     - north
     - bit ``i`` runs the bundle in lane ``i``
   * - ``ld_valid``
     - in
     - 1
     - ``clk``
     - south, centre
     - a load return is offered
   * - ``ld_ready``
     - out
     - 1
     - ``clk``
     - south, centre
     - the block accepts a load return at the end of this cycle if offered
   * - ``ld_reg``
     - in
     - 5
     - ``clk``
     - south, centre
     - destination register
   * - ``ld_wmask``
     - in
     - 4
     - ``clk``
     - south, centre
     - component write mask
   * - ``ld_lane_mask``
     - in
     - 16
     - ``clk``
     - south, bit ``i`` under tile ``i``
     - bit ``i`` writes lane ``i``
   * - ``ld_data``
     - in
     - 1024
     - ``clk``
     - south, bits of lane ``i`` under tile ``i``
     - lane ``i`` in bits ``64*i+63`` to ``64*i``
   * - ``ex_valid``
     - out
     - 1
     - ``clk``
     - south, centre
     - one export transfer in this cycle
   * - ``ex_credit``
     - in
     - 1
     - ``clk``
     - south, centre
     - one export credit granted or returned in this cycle
   * - ``ex_data``
     - out
     - 1024
     - ``clk``
     - south, bits of lane ``i`` under tile ``i``
     - lane ``i`` in bits ``64*i+63`` to ``64*i``
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - ``hclk``
     - west
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 88
     -
     - south
     - chain inputs: bits ``5*i`` to ``5*i+4`` are tile ``i``'s five chains
       (under tile ``i``), bits 80 to 86 the top's ``clk`` chains and bit 87
       its ``hclk`` chain
   * - ``scan_out``
     - out
     - 88
     -
     - south
     - chain outputs, numbered as ``scan_in``

Only the AHB ports begin with ``h``, and no other port begins with ``iss_``,
``ld_``, ``ex_`` or ``scan_``.

Issue
-----

A bundle is accepted at edge ``k`` when ``iss_valid`` and ``iss_ready`` are
both high at that edge. ``iss_bundle`` and ``iss_lane_mask`` are sampled at
the same edge. ``iss_ready`` does not depend on ``iss_valid`` or on the
bundle. The source may offer a bundle and withdraw or change it before it is
accepted. The bundle then runs at the fixed latencies of :doc:`spec`.

``iss_ready`` is high in a cycle only if the core is out of reset and the
credit counter is at least one after the edge that starts the cycle. The
counter is described in `Export`_.

Load return
-----------

A load return is accepted at edge ``L`` when ``ld_valid`` and ``ld_ready``
are both high. The block writes ``ld_data`` of lane ``i`` into register
``ld_reg`` of lane ``i``, in the components set in ``ld_wmask``, for every
lane ``i`` whose bit is set in ``ld_lane_mask``. The write happens at edge
``L+2`` through W2, and bundles accepted at edge ``L-1`` or later read the
new value. ``LANE_EN`` does not gate load returns.

``ld_ready`` is high in a cycle exactly when the core is out of reset at the
edges that start and end the cycle and no transcendental takes W2 at the edge
two cycles after the end of the cycle. Every bundle accepted at edge ``k``
with ``x_op`` from 1 to 6 takes W2 at edge ``k+11`` in every lane, so it
holds ``ld_ready`` low in the cycle that ends at edge ``k+9``.

A load return and an FMA result that write the same component of the same
register at the same edge are resolved by the write-port priority: W0 (A),
then W1 (B), then W2 (load).

Export
------

An export bundle accepted at edge ``k`` drives ``ex_valid`` high for exactly
one cycle, the cycle that follows edge ``k+6``, together with ``ex_data``.
Lane ``i`` of ``ex_data`` holds source 0 after swizzle, ``abs`` and ``neg``
if the bundle is active in lane ``i``, and zero otherwise. Outside an export
cycle ``ex_data`` holds its last value, except that an export due at the
first edge in reset loads ``ex_data`` while ``ex_valid`` stays low.

The receiver grants credits with ``ex_credit``: every cycle in which
``ex_credit`` is high adds one credit. It grants its depth once after reset,
and returns one credit for each export it frees. The block takes one credit
for each export bundle at its acceptance edge.

The credit counter ``C`` is 5 bits wide and is zero after the core reset. At
every edge ``t`` it becomes ``min(31, C + r - x)``, where ``r`` is
``ex_credit`` as sampled at edge ``t-1`` and ``x`` is one if an export bundle
is accepted at edge ``t``. ``iss_ready`` in the cycle after edge ``t`` is
``C >= 1`` with ``C`` as updated at ``t``. A credit returned in the same
cycle as one is taken is counted. It never cancels the take, because the
two act at different edges.

The credit loop is 10 cycles, as derived in :doc:`spec`. A receiver that
returns each credit from a register one cycle after ``ex_valid`` and grants
at least 10 credits sustains one export per cycle. A receiver that grants
more than 31 credits loses the excess, and a receiver that grants fewer than
10 limits the export rate to its depth in every 10 cycles.

AHB-Lite slave
--------------

The slave implements AHB-Lite with 32-bit transfers. A transfer is taken in
its address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high.
``htrans`` SEQ is treated as NONSEQ, and BUSY and IDLE transfers get a
zero-wait OKAY. ``hburst`` and ``hprot`` are not used. Only ``haddr[11:0]``
is decoded, because the interconnect decodes the upper bits into ``hsel``.

A transfer with ``hsize`` other than 2 (word), with ``haddr[1:0]`` not zero,
or to an address that is not in the map ends with an ERROR response: one
cycle with ``hreadyout`` low and ``hresp`` high, then one with both high.
Nothing is written. A read of a register that needs the core domain, or a
write to one, waits with ``hreadyout`` low until the core domain has taken it
(see `Core-domain accesses`_). Every other access completes with zero wait
states.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Core
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4C55_0100``
     - no
     - block identifier and version
   * - ``0x004``
     - ``LANE_EN``
     - RW
     - ``0x0000_FFFF``
     - yes
     - bit ``i`` enables lane ``i`` for bundles; bits 31:16 read zero
   * - ``0x008``
     - ``STATUS``
     - RO
     - 
     - no
     - bit 0: the core domain is in reset. Bit 1: a core-domain access is
       still outstanding after a timeout or a core reset. Other bits zero.
       Bit 0 is unknown until ``clk`` has run through a core reset.
   * - ``0x00C``
     - ``COUNTER_CLEAR``
     - WO
     -
     - yes
     - writing 1 to bit 0 clears every counter; reads return zero without
       the core
   * - ``0x010``
     - ``CYCLES``
     - RO
     - 0
     - yes
     - ``clk`` cycles since the core reset or the last clear
   * - ``0x014``
     - ``BUNDLES``
     - RO
     - 0
     - yes
     - bundles accepted
   * - ``0x018``
     - ``TRANSCENDENTALS``
     - RO
     - 0
     - yes
     - bundles accepted with ``x_op`` from 1 to 6
   * - ``0x01C``
     - ``LOADS``
     - RO
     - 0
     - yes
     - load returns accepted
   * - ``0x020``
     - ``EXPORTS``
     - RO
     - 0
     - yes
     - export bundles accepted
   * - ``0x024``
     - ``ISSUE_STALLS``
     - RO
     - 0
     - yes
     - cycles with ``iss_valid`` high and ``iss_ready`` low
   * - ``0x100 + 8n``
     - ``CONST_n_LO``
     - RW
     - undefined
     - see below
     - constant entry ``n`` (0 to 15), x in bits 15:0 and y in 31:16
   * - ``0x104 + 8n``
     - ``CONST_n_HI``
     - RW
     - undefined
     - yes
     - constant entry ``n``, z in bits 15:0 and w in 31:16

The counters are 32 bits wide and wrap. ``CYCLES`` counts a cycle at the
edge that ends it. Every other counter includes an event two ``clk`` edges
after it, so an event within two cycles of the edge at which a clear takes
effect, or at which the core domain takes a read, may fall on either side of
it. A read returns the value as it stood when the core domain took the read.
A write to ``ID``, ``STATUS`` or a counter completes with OKAY and changes
nothing, without the core.

Constant writes
~~~~~~~~~~~~~~~

A 64-bit constant entry changes as a whole, when its upper word is written.
A write to ``CONST_n_LO`` completes at once, without the core, and stores
its data in a holding register together with the entry number ``n`` and a
valid bit. A write to ``CONST_n_HI`` then sends the entry to the core domain:

- if the holding register is valid and holds entry ``n``, the entry becomes
  the held lower word and the written upper word, and the holding register
  becomes invalid;
- otherwise only the upper word of entry ``n`` changes, its lower word keeps
  its stored value, and the holding register is unchanged.

A second write to a ``CONST_n_LO`` replaces the held word and entry number,
so writing every lower word first and every upper word after it changes only
the upper words, except for the entry written last. A read of ``CONST_n_LO``
returns the stored lower word of entry ``n`` from the core domain, not the
held one. ``hresetn`` makes the holding register invalid. After a
``CONST_n_HI`` write that ends with ERROR, the holding register may be valid
or invalid, so software writes ``CONST_n_LO`` again before it retries.

Core-domain accesses
~~~~~~~~~~~~~~~~~~~~

Accesses to ``LANE_EN``, ``COUNTER_CLEAR``, the counters, a read of
``CONST_n_LO`` and any access to ``CONST_n_HI`` need the core domain. They
cross through a four-phase handshake (``lundy_handshake``): the AHB side
raises a request with the address, the operation and the write data held in
payload registers, the core domain takes it, answers with an acknowledge
and holds the read data stable until the request falls. The AHB side
completes the transfer with OKAY once it has seen the acknowledge for that
request.

Every request carries a sequence bit in its payload. When the core domain
takes a request it stores the request's bit in a register, at the take, one
``clk`` edge before the acknowledge rises. ``rst_n`` clears the acknowledge
at the first edge in reset and clears the bit to 0 only at an edge at which
the acknowledge is already low, so the two never change at one edge. Both
synchronizer inputs are bounded to half a core period in the constraints, so
the bit always settles before the acknowledge changes, and in reset the
acknowledge settles low before the bit changes. The AHB side sees the bit
through a two-flop synchronizer that ``hresetn`` does not reset, and at each
launch it sets the new request's bit to the complement of the synchronized
value. An acknowledge completes the transfer with OKAY only if the
synchronized bit then equals the bit of the current request. An acknowledge
with the other bit answers a request launched before an AHB reset
(see `AHB reset`_). It still ends the four-phase cycle and the request falls, and the
current access ends with ERROR. Its write normally does not take effect. If
``clk`` resumes within about two ``hclk`` cycles of the next launch, though,
the core domain can end the old acknowledge and take the new request before
the AHB side has seen the old acknowledge, and the write then takes effect
whole although the access ended with ERROR. As after a timeout, an access
that ended with ERROR may therefore have taken effect, and one that ended
with OKAY always has.

A write takes effect in the core domain at one ``clk`` edge, before the
transfer completes. A bundle accepted after the transfer has completed uses
the new value. A bundle accepted before it uses either the old or the new
value of the whole register or 64-bit entry, never a mix. Each bundle reads
``LANE_EN`` and its constant as they stand after its acceptance edge ``k``.

A new request is launched only when the handshake is idle, with the request
and the synchronized acknowledge both low. The payload registers change only
at that launch and are not reset by ``hresetn``, so a reset of the AHB
domain during a transfer can never present a mixed payload to the core.

An access that needs the core domain ends with ERROR:

- at once, if the core domain is in reset as the AHB side sees it
  (``STATUS`` bit 0);
- at once, if an earlier request is still outstanding after a timeout or a
  core reset (``STATUS`` bit 1);
- as soon as it sees an acknowledge with the other sequence bit;
- after 16 wait states of its data phase without an acknowledge, followed
  by the two-cycle ERROR response, for example with ``clk`` stopped.

After a timeout or an ERROR for a core reset, the outstanding request and
its payload stay in place until the core domain has acknowledged it and the
handshake has returned to idle. Such a write may therefore still take effect
when ``clk`` resumes or the core leaves reset. No new request is launched
before that, so a late acknowledge can never complete a later access.

Clocks and resets
-----------------

``rst_n`` and ``hresetn`` are independent. Each reset needs at least four
cycles of its running clock.

Core reset
~~~~~~~~~~

``rst_n`` may be asserted and released at any time. It passes a two-flop
synchronizer at the west end and then two reset registers, the second of
which stands next to each tile and next to each group of top logic. Let edge
``A`` be the first ``clk`` edge that samples ``rst_n`` low. The core domain
is in reset from edge ``A+4`` (``A+5`` if the synchronizer takes one edge
more), and ``iss_ready`` and ``ld_ready`` are low in the cycle that ends at
that edge. Let edge ``R`` be the first ``clk`` edge that samples ``rst_n``
high. The core domain is in reset at every edge up to ``R+3`` and runs
normally from edge ``R+4``.
Each tile registers its ``rst_n`` once more at its north edge and runs from
``R+5``, before any bundle or load return can reach it.
The synchronizer may take one edge more, so a receiver must raise
``ex_credit`` no earlier than the cycle that ends at edge ``R+5`` for the
pulse to count. A pulse sampled earlier may be lost.

While the core domain is in reset, ``iss_ready``, ``ld_ready`` and
``ex_valid`` are low, ``ex_credit`` is ignored, and core-domain AHB accesses
end with ERROR. The reset clears the credit counter, the counters,
``LANE_EN`` (to ``0xFFFF``) and every pipeline valid. After the core reset
the counters count from the cycle that ends at edge ``R+4``. Bundles and
load returns in flight when the reset arrives may or may not write their
registers, and an export in flight may or may not appear, so the GPU resets
the export receiver with the same ``rst_n``. The register file and the
constant store keep the values they hold.

AHB reset
~~~~~~~~~

``hresetn`` is sampled by ``hclk`` as the AHB domain's synchronous reset.
While it is low, ``hreadyout`` is high and ``hresp`` is OKAY, and the slave
is ready for an address phase in the first cycle after ``hresetn`` rises. The
reset makes the constant holding register invalid and drops an outstanding
request. A write whose request was already raised may or may not take effect
in the core domain, but if it does, it takes effect whole. The core domain
keeps running with the ``LANE_EN`` and constants it has.

The dropped request may already have been taken by the core domain but not
yet acknowledged, for example when ``clk`` stops between the take and the
acknowledge. The handshake then looks idle to the AHB side, which launches
the next access with the other sequence bit. The acknowledge that arrives
when ``clk`` resumes belongs to the dropped request, so the next access ends
with ERROR, and its write does not take effect except in the window above. If the next access has
already timed out when ``clk`` resumes, the acknowledge still ends its
handshake, and its write does not take effect either. The dropped write may
still take effect when ``clk`` resumes, and then takes effect whole. If the
core domain had not yet taken the dropped request, the next access carries
the same sequence bit and is taken in its place. After ``hresetn``, no
access completes with OKAY unless the core domain took that access.

Tile ports
----------

The tile is a hard macro placed sixteen times. Every port other than ``clk``
and ``scan_en`` goes straight to or from a flip-flop next to its pin. Edge
``T`` is the edge at which the tile samples a bundle (``k+3`` at the top).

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
     - north, centre
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low, from the top's reset register; the
       tile registers it, so it is in reset at the edge that first samples
       ``rst_n`` high and runs from the next
   * - ``bc_valid``
     - in
     - 1
     - north
     - the bundle is active in this lane
   * - ``bc_ctrl``
     - in
     - 87
     - north
     - bundle bits 71:0 in bits 71:0, bundle bits 90:76 in bits 86:72
   * - ``bc_const``
     - in
     - 64
     - north
     - the constant store entry ``const_index`` of the bundle
   * - ``ld_valid``
     - in
     - 1
     - south
     - write this lane's load data
   * - ``ld_reg``
     - in
     - 5
     - south
     - destination register
   * - ``ld_wmask``
     - in
     - 4
     - south
     - component write mask
   * - ``ld_data``
     - in
     - 64
     - south
     - load data
   * - ``ex_valid``
     - out
     - 1
     - south
     - export of an active lane
   * - ``ex_data``
     - out
     - 64
     - south
     - source 0 after swizzle, ``abs`` and ``neg``
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 5
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 5
     - south
     - chain outputs

Inside the tile, ``bc_*`` is sampled at edge ``T``. The register file is read
for that bundle as it stands after ``T``, W0 and W1 write at ``T+6`` and W2
writes the transcendental result at ``T+8``. If ``bc_valid`` and ``export``
were set, ``ex_valid`` is high for one cycle after edge ``T+2`` and
``ex_data`` then holds source 0 after swizzle, ``abs`` and ``neg``.
``ex_data`` changes only for a bundle with ``bc_valid`` and ``export`` set,
and holds otherwise. ``ld_*`` is sampled at edge ``t`` and written through
W2 at ``t+1`` when ``ld_valid`` is set. A transcendental write with a
nonzero ``x_mask`` and a load write at the same edge in one tile keep the
transcendental result, as :doc:`spec` states. A bundle with ``bc_valid`` low
writes nothing and leaves W2 to the load.

A tile is in reset at an edge ``e`` when its registered ``rst_n`` is low
there, which is the edge after the one at which the tile samples ``rst_n``
low. At such an edge the tile takes no bundle and no load return, every
register-file write due at ``e`` or earlier still happens, and every write
and export due after ``e`` is dropped. ``ex_valid`` is low in the cycle
after ``e``, and an export due at ``e`` itself still loads ``ex_data``
while ``ex_valid`` stays low. The register file keeps its contents.
