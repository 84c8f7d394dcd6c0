Top second pass routed: GDS, sign-off, post-route hold
=====================================================

The second pass of ``runs/top-03-route.rst`` (flow of commit ``7c544df``,
on the tile views of ``runs/tile-05-outline.rst``) was routed in detail
(``make top-final``, 8 threads), filled and merged with the tile's GDS. The
detailed router restarted from the globally routed database, since it
cannot resume within a stage, and reproduced the first iteration of the
stopped attempt exactly (13,338 markers).

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 13,338
     - 1,944
     - 1,446
     - 119
     - 31
     - 4
     - 0

Detailed routing took 6,183 s (1 h 43 min, peak 14.6 GB). The design has
no router violation and no unrouted net. Wire by layer: M1 0, M2 134.4 mm,
M3 55.7 mm, M4 152.2 mm, M5 26.9 mm, M6 86.2 mm, M7 11.7 mm, none on M8
and M9 (467.1 mm in all).

The flow's final report, with the extracted parasitics at each corner:

::

    setup slow  worst     27.9 ps  total        0.0 ps
    hold  slow  worst    -93.6 ps  total     -100.9 ps
    setup fast  worst    202.4 ps  total        0.0 ps
    hold  fast  worst    -62.5 ps  total    -8930.4 ps
    violating endpoints  setup 0  hold 1181
    electrical violations  slew 46  capacitance 0
    clock clk slow  4358 registers  mean 773.1 ps  earliest 703.3 ps  latest 942.2 ps  skew 238.9 ps
    clock clk fast  4358 registers  mean 536.3 ps  earliest 493.8 ps  latest 686.7 ps  skew 192.9 ps
    standard cells 28434  area 3833.1 um2

Setup is met (+27.9 ps, against -16.3 ps estimated after global route).
Hold is not, and the cause is the clock: the registers arrive 87 ps
earlier at SS than the global-route estimate said (mean 773.1 against
859.9 ps), the tile pins 35 to 60 ps earlier, and the spread among the
registers grew from 183.7 to 238.9 ps. Each stage of the trunk from the west
pin is 10 to 30% faster routed than estimated (``clk`` port 51.5 to 36.3 ps,
``clkbuf_0_clk`` 52.0 to 46.8 ps), while the boundary's delay chains (unit
drive buffers in series, no wire to speak of) keep their delay. Groups
behind long chains therefore come out late against groups behind long
wires, and the hold repair made on the estimate no longer holds. The
worst path is a scan path in ``u_broadcast`` (export lane 2 to broadcast
group 0, -93.6 ps at SS); most misses are at the tiles' ``ld_data`` and
``scan_in`` pins and at the ``ex_data`` ports, within -28 ps at FF.

The 46 slew pins are long broadcast and constant-store nets that the
incremental route after repair left over the limit (373.5 ps at worst).
The flow now repairs slew a second time after that route (commit
``e25991c``), which cleared all 39 of this pass's pins when tried on its
``5_1_grt.odb``.

Sign-off
--------

``signoff run signoff/lundy_alu.toml -j 6`` (signoff 1.6d, both modes, the
routed views), 4,555 s in all, most of it the DRC deck on 340 sampled
windows:

::

    FAIL  slack        24 of 30 items passed
            fail hold/func/SS: -0.093614 ns, u_export/g_lane[2].lane_data[9]$_SDFF_PN0_/QN to
                 u_broadcast/g_group[0].repeat_const[0]$_DFF_P_/SI; 3 of 12708 endpoints miss
            fail hold/func/FF: -0.06251 ns, (same path); 445 of 12708 endpoints miss, by 4.831 ns in all
            (and TT, and the same three in shift)
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.069712 ns (at most 0.053334),
                 u_export/g_lane[13].lane_data[37]$_SDFF_PN0_/CLK at 0.7033, mean 0.7731; 491 of 2197 port registers over
            fail slew/func/TT: 78.095 ps (at most 60), u_reset_sync/u_sync/capture$_SDFF_PN0_/CLK; 2 of 4522 pins over
            (and slew/shift/TT)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 46 pins over; worst u_broadcast/place7399/A 0.3735 ns (at most 0.32)
            (15 to 46 pins at each corner, both modes)
    OPEN  levels       0 of 1 items passed
            fail lundy_tile: build/signoff/lundy_tile/report.json says OPEN
    ERROR record       runs/signoff.csv has no row for lundy_alu
    SIGNOFF FAIL lundy_alu (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: levels

The other 25 checks pass, among them setup in both modes at every corner
(+41.3 ps at SS, ``ld_valid`` to a load-return lane gate), DRC (no
violation outside the 17 rules that stock blocks break), LVS (metal traced
to pins; the kit has no LVS deck), routing, equivalence, the gate-level
simulation, the bench, coverage, mutants, crossings, power (120.5 mW on the
workload at TT, each tile counted at its own 6.59 mW), static IR drop
(1.187% on VDD and 1.169% on VSS, against 1.4%) and the die-area goal
(165,435.6 um2 against 166,000). ``make check-ir`` adds the tile of
``runs/tile-05-outline.rst``: 1.479% on VDD and 1.418% on VSS against 2%.
``make check-vt-top``, ``check-scan-top`` (88 chains, 4,522 scan flops) and
``check-reset-top`` pass on this database. ``record`` has no row for the top
yet; the pass signed off for the record is the third.

Flat timing
-----------

``make check-flat`` timed this pass's final netlist flat with the sixteen
tiles of ``runs/tile-05-outline.rst``, each with the tile's sign-off SPEF,
in four sessions (``runs/flat-01-top-04.rst``, written by
``tools/flat_timing.py``). Setup flat is +12.6 ps at SS in func mode,
28.8 ps under the top alone (+41.3 ps); hold flat is -93.6 ps at SS (51
endpoints) and -62.5 ps at FF (1,375 endpoints), as the top alone has it,
and hold at the tiles' own registers is -37.8 ps at FF against +7.0 ps in
the tile alone: the paths that the tile alone times from its input budgets
start, flat, at top registers whose clock arrives 60 to 70 ps earlier than
the budgets assume. The script failed the run on these misses (exit 1).
The layout picture ``runs/lundy_alu_routed.png`` is of this pass, M1 to M7,
with the tiles' GDS merged.

Post-route hold ECO, tried on this pass
---------------------------------------

``flow/lundy_alu/eco.tcl`` (commit ``c9dfc39``) was run on a copy of this
pass's routed database: extraction as in the final report, then rounds in
which each endpoint under 2 ps of hold gives one cell of its data path, the
one with the most setup slack, a higher threshold voltage (SLVT to LVT, LVT
to RVT). The flavours share footprint and pin shapes, so no cell moves and
no wire changes. A batch that leaves setup under +10 ps, or any hold TNS or
electrical count worse, is undone by halves.

::

    hold eco: 1182 endpoints miss hold, worst -93.6 ps at SS, -62.5 ps at FF
    hold eco round 1: 1305 endpoints under 2 ps, 1305 swaps tried, 1305 kept; hold WNS -83.4 ps SS, -59.3 ps FF, TNS -4512.5 ps FF; setup WNS 27.9 ps SS
    hold eco round 2: 944 endpoints under 2 ps, 710 swaps tried, 710 kept; hold WNS -60.8 ps SS, -51.8 ps FF, TNS -2373.4 ps FF; setup WNS 27.9 ps SS
    hold eco round 3: 595 endpoints under 2 ps, 64 swaps tried, 64 kept; hold WNS -60.8 ps SS, -51.8 ps FF, TNS -2156.5 ps FF; setup WNS 27.9 ps SS
    hold eco round 4: 583 endpoints under 2 ps, 1 swaps tried, 1 kept; hold WNS -60.8 ps SS, -51.8 ps FF, TNS -2153.7 ps FF; setup WNS 27.9 ps SS
    hold eco: 2080 swaps kept, 0 undone (), 0 cells skipped; ...; hold FF WNS -62.5 -> -51.8 ps, TNS -8930.4 -> -2153.7 ps
    hold eco: 409 endpoints still miss hold

The swaps take three quarters of the hold shortfall and leave setup where
it was; 409 endpoints remain, chiefly ``u_tile_7/ld_data`` at about -19 ps,
whose paths are all RVT already. Those need delay cells, and a routed
database read from disk does not take an incremental detailed route in this
OpenROAD (``runs/tile-07-clock-slew.rst``), so they stay. The stage is in
the flow from the third pass on; the database signed off here is the
routed one without it.

Open from this pass: hold (above), the 46 slew pins, port-register skew
and clock slew (sign-off above). The lasting fix for hold and port skew is
in the clock tree's estimate: the tree is built and balanced with every
clock wire at M5's resistance (``set_wire_rc -clock -layer M5``), and the
routed trunk runs faster, so the estimate wants calibrating against this
routed clock before the tree is built again.
