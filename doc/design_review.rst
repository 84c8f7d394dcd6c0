Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each row below is a fault
they demonstrated with a concrete case, the fix that is now part of this
specification, and the test or run that covers it. No requirement was eased.

The second group of rows came from a later reading of the plan against the
requirements, in which nothing was run. Each of those cases held for the
plan as written, and the specification now settles it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The export credit was taken in stage D behind a skid buffer. With no
       credit, an export bundle waited in D and held the bundle behind it,
       so that bundle's FMA wrote more than 11 cycles after issue and read
       its registers after a load return the scoreboard had already let in.
     - The credit is taken at acceptance. ``iss_ready`` is a register that
       is high only if a credit is free for the next bundle. No stage after
       I holds a bundle, and the skid buffer is gone.
     - ``lundy_alu_tb`` run ``test=credits``: ``ex_credit`` withheld in
       mid-traffic with dependent bundles and load returns, every result
       and every bundle's latency checked.
   * - R2
     - high
     - ``hresetn`` through a two-flop synchronizer kept the AHB slave in
       reset for the first address phase after ``hresetn`` rose, and that
       transfer was lost with an OKAY response.
     - ``hresetn`` is released on an ``hclk`` edge, so it is the AHB
       domain's synchronous reset, timed as an AHB input. Only ``rst_n`` is
       synchronized.
     - ``lundy_alu_tb`` run ``test=resets``: AHB write and read in the first
       cycle after ``hresetn`` rises, issue and load return in the first
       cycle the block can accept after ``rst_n``.
   * - R3
     - high
     - Delaying only the top flops that face a tile by the tile's insertion
       delay split the port registers into two groups at least 75 ps from
       their mean, beyond the 53 ps allowed, and paths from D to B needed
       hold padding.
     - Every top ``clk`` flop is clocked at one latency, equal to the
       arrival at the flops inside the tiles.
     - The top's whole sign-off of the routed eleventh pass
       (``runs/top-12-route.rst``): all 2,196 port registers lie within
       53.3 ps of the mean, the worst 39.3 ps at SS, 33.8 ps at TT and
       28.2 ps at FF. The sixth pass had 41.9, 37.0 and 32.0 ps
       (``runs/top-09-route.rst``); in the fourth three chain-end registers
       sat 173 ps late (``runs/top-07-route.rst``). Met. The closure
       issue's aim of 35 ps is reached at TT and FF, not at SS.
   * - R4
     - medium
     - A window of plus or minus 30 ps at the top-to-tile boundary gave
       about -22 ps of hold slack at FF on about 2,200 short paths, and the
       tile's Liberty read hold 23 ps better than flat timing.
     - One-sided skew, safe for hold: the top's launching flops are clocked
       10 to 30 ps after the tile's input flops and its capture flops 10 to
       30 ps before the tile's export register. Views are written without
       ``set_driving_cell``, one corner per session. The tile's own hold
       now covers a top register clocked up to 53.3 ps either way
       (``doc/clocking.rst``).
     - ``make check-flat`` on the routed eleventh pass and the recovered
       tile (``runs/flat-06-top-12.rst``): setup and hold met at SS and FF
       in both modes, flat hold +9.94 ps at SS and +5.65 ps at FF (top
       alone +4.67 ps at FF), setup +10.74 ps at SS. The tile's registers
       are clocked 5.6 ps (SS) and 9.5 ps (FF) after the top's mean. The
       hold buffers are 5,402 at the tree and 5,648 after global route,
       counted by name at every level of the hierarchy
       (``runs/top-12-route.rst``); the earlier records counted other
       things and are not comparable. The sixth pass's flat run had
       +2.21 ps at FF (``runs/flat-05-top-09.rst``), the fourth's
       -26.3 ps inside ``u_tile_7`` (``runs/flat-03-top-07.rst``). Met.
   * - R5
     - medium
     - A credit count fixed at 8 overflowed a shallower receiver, and a
       credit loop of 9 to 11 cycles kept even a deep receiver below one
       export per cycle.
     - The counter is zero after reset, the receiver grants its depth with
       ``ex_credit`` pulses and is reset by the same ``rst_n``, and the
       counter is 5 bits and saturates. The credit loop is 10 cycles.
     - ``lundy_alu_tb`` runs ``test=credits`` (4-deep and 16-deep
       receivers, saturation) and ``test=workload``
       (``bundles_per_kcycle`` with an export in every bundle).
   * - R6
     - medium
     - A core reset alone, with the receiver holding credits, left the
       counter anywhere from 8 to 16, so the block could overrun the
       receiver or wrap a 4-bit counter and stall.
     - The R5 rule: the receiver resets with ``rst_n`` and grants again
       after it, and the counter saturates.
     - ``lundy_alu_tb`` run ``test=resets``: core reset in mid-traffic with
       exports outstanding, then a full-rate export stream.
   * - R7
     - medium
     - With ``clk`` stopped, an AHB write to the lane enables waited for an
       acknowledge that never came, so ``hreadyout`` stayed low and the
       AHB fabric stalled.
     - A core-domain access ends with ERROR after 16 ``hclk`` cycles
       without an acknowledge. The write may still take effect when ``clk``
       resumes.
     - ``lundy_alu_tb`` run ``test=clock_stop``.
   * - R8
     - medium
     - The tile outline was sized at 52% of the synthesized area, but scan,
       taps, the clock tree and repair grow it by 8 to 24% on this kit, so
       the routed tile would be at 60 to 69%.
     - 52% is measured on the routed tile. The outline is sized from the
       scan netlist plus the growth measured on the routed tile (4.5%).
     - The tile's sign-off run and floorplan check: 51.7% routed
       (``runs/tile-05-outline.rst``). The die-area goal is in
       ``signoff/lundy_alu.toml``.
   * - R9
     - medium
     - An 8 um north strip gave about 360 usable horizontal tracks against
       about 360 wires where the two inner broadcast buses and the AHB
       traffic overlap.
     - The north strip is sized from its wiring, about 12 um, and the trunks
       from D to B may use M6 and M7 over the northern rows of the tiles.
     - The top's global route: no overflow on any layer, 9.1% of the
       resources used (``runs/top-03-route.rst``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Nothing said when the receiver may start granting after reset. With
       ``ex_credit`` high from the first edge after ``rst_n`` rose, pulses
       met logic still held by the synchronizer and distribution registers
       and were lost for good, which cut the rate or hung issue.
     - The core domain runs from edge ``R+4``. The receiver raises
       ``ex_credit`` no earlier than the cycle ending at ``R+5``, which
       covers the synchronizer's one-edge uncertainty.
     - ``lundy_alu_tb`` run ``test=credits``: first grant exactly at
       ``R+5``.
   * - S2
     - high
     - An export bundle with no active lane took a credit but no tile
       raised ``ex_valid``, so the receiver returned nothing and after 16
       such bundles issue stopped for good.
     - Every accepted export bundle gives exactly one ``ex_valid`` from a
       fixed-latency valid in the top, independent of the lanes. Inactive
       lanes export zero.
     - ``lundy_alu_tb`` run ``test=lanes``: lane enables ``0x00FF``, export
       mask ``0xFF00``, 16 bundles and more.
   * - S3
     - high
     - A load return had no lane mask, so a load for one active lane of a
       divergent branch overwrote the same register in all the other
       lanes.
     - The port ``ld_lane_mask[15:0]`` selects the lanes written. The lane
       enables do not gate load returns.
     - ``lundy_alu_tb`` run ``test=loads``.
   * - S4
     - medium
     - After a timeout, the late acknowledge of the timed-out access could
       complete the next access with OKAY before the core had taken it, or
       return the earlier read's data.
     - The request and payload stay in place until acknowledged and the
       handshake is idle again. Until then every core-domain access ends
       with ERROR and nothing is launched.
     - ``lundy_alu_tb`` run ``test=clock_stop``.
   * - S5
     - medium
     - ``hresetn`` also cleared the crossing's payload registers while the
       core could be capturing them, so the core could write a mix of old
       and cleared address and data bits.
     - The payload registers are not reset and change only when a new
       request is launched with the handshake idle.
     - ``lundy_alu_tb`` run ``test=resets``: AHB reset swept against the
       clock phase during core-domain writes.
   * - S6
     - medium
     - With one holding register for the lower constant word, writing only
       the upper word of an entry copied another entry's held lower word
       into it.
     - The held word carries its entry number and a valid bit. An upper
       write uses it only for the same entry and otherwise keeps the stored
       lower word.
     - ``lundy_alu_tb`` run ``test=ahb``.

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - low
     - The core domain takes a request, and ``clk`` stops before it
       acknowledges. ``hresetn`` then drops the request, so the handshake
       looks idle to the AHB side, which launches the next access. When
       ``clk`` resumes within its 16-cycle window, the core acknowledges the
       first request, and the second access completes with OKAY although
       the core never took it.
     - A sequence bit is carried with each request, and the core returns
       the bit of the request it took. An acknowledge with the other bit
       ends the access with ERROR, never OKAY. Under ``rst_n`` the core
       clears the bit only at an edge after its acknowledge is low, and
       both reach their synchronizers within half a core period, so the
       AHB side never samples a stale acknowledge with the next bit.
     - ``lundy_alu_tb`` run ``test=ahb_reset_stop``: ``clk`` stopped 0 to 9
       ``clk`` edges after the request of a write to ``LANE_EN`` or a constant
       rises, ``hresetn`` for 4 ``hclk`` cycles, a write to the other register,
       ``clk`` restarted within and after the 16-cycle window, both registers
       read back. On the RTL without the sequence bit, the stop 3 edges after
       the request completes the second write with OKAY although it never took
       effect, with either register second. With the sequence bit, that access
       ends with ERROR after 6 wait states, its write does not take effect and
       the run passes. A narrower window, ``clk`` resumed within about two
       ``hclk`` cycles of the second launch, gives ERROR with the write taken,
       as the specification allows; it was seen in a unit-level sweep of the
       two crossing modules, not in this run.
