Tile: rebuilt on a new machine, leakage recovery
================================================

The build folder of the earlier runs was lost with the machine, so the
tile was rebuilt from the committed files into an empty folder
(``make tile-views``, four threads, eight for detailed routing) on
2026-12-22. Its flow files are those of ``runs/tile-08-port-hold.rst``
(commit ``3f4a2b5``), and the run repeated that record: setup +106.30 ps at
SS after the final stage, and ``signoff run signoff/lundy_tile.toml -j 6``
(signoff 1.6d) on the database gave::

    SIGNOFF PASS lundy_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Detailed routing took 54 min on this machine (0 violations after six
iterations).

Leakage recovery
----------------

The final stage now recovers leakage on the filled database before the
final report and the GDS (commit ``582d183``; ``flow/leakage.tcl`` with
``flow/vt_recover.tcl``). Parasitics are extracted in a session of their
own with sign-off's cut resistances, cells move to RVT and then the SLVT
cells left move to LVT, in batches that are undone by halves when setup
at SS falls under 10 ps or any hold, slew or capacitance figure gets
worse. The swaps are then applied to the filled database in a session
that does not extract, and each sign-off mode is timed at SS, TT and FF
with and without them (``flow/leakage_check.tcl``).

The 6,939 cells on the tile's port paths, and every cell with a pin on
their nets, keep their threshold voltage, so that the tile's Liberty views
and LEF stay as they were. The views were rebuilt from the recovered
database and compared byte for byte with those of the unrecovered run:
``lundy_tile_ss.lib``, ``_tt.lib``, ``_ff.lib`` and ``lundy_tile.lef``
are identical, so the top, which was already being built on them, stays
valid. The netlist and GDS views differ, as they must.

::

    [INFO FLW-0981] leakage recovery: 6939 cells on the port paths and their nets left as they are
    [INFO FLW-0930] vt recovery of 31504 cells: SLVT 7986 (25.3%) -> 2233 (7.1%), LVT 5655 (18.0%) -> 3474 (11.0%), RVT 17863 (56.7%) -> 25797 (81.9%), 7934 swaps kept, 867 undone (failed checks: setup slow 5), 0 cells skipped, 25 timing checks, setup slow WNS 106.3 -> 17.5 ps ...
    [INFO FLW-0930] vt recovery of 31504 cells: SLVT 2233 (7.1%) -> 1803 (5.7%), LVT 3474 (11.0%) -> 3904 (12.4%), ... 430 swaps kept, 0 undone, ... setup slow WNS 17.5 -> 17.9 ps
    [INFO FLW-0999] leakage check, mode func: no new violation at slow, typical, fast after 8364 swaps
    [INFO FLW-0999] leakage check, mode shift: no new violation at slow, typical, fast after 8364 swaps

The stage took 14 min (recovery 351 s, the two mode checks and the Vt
counts most of the rest).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before recovery
     - After recovery
   * - SLVT, LVT, RVT cells
     - 7,986 (25.3%), 5,655 (18.0%), 17,863 (56.7%)
     - 1,803 (5.7%), 3,904 (12.4%), 25,797 (81.9%)
   * - leakage at TT (``tools/vt_mix.tcl``)
     - 118.07 uW
     - 59.20 uW
   * - setup at SS, func (flow's extraction)
     - +106.3 ps
     - +17.9 ps
   * - setup at TT / FF, func
     - +203.2 / +255.1 ps
     - +203.2 / +255.1 ps (port paths, kept)
   * - hold at SS / TT / FF, func
     - +28.6 / +15.7 / +7.5 ps
     - the same
   * - slew, capacitance violations
     - 0, 0
     - 0, 0
   * - power, workload at TT (sign-off)
     - 6.8873 mW
     - 6.6033 mW

The endpoints that still hold SLVT cells on their worst path at SS are
listed in ``doc/vt_report.rst`` with the slack they would have with those
cells at RVT. The worst, ``u_swizzle_0/operand[11]`` at +17.9 ps, would
be at -97.4 ps: the swizzle crossbar's select paths are the ones that need
SLVT.

Sign-off of the recovered tile
------------------------------

The first whole run on the recovered database (``-j 6``) passed every
check but ``record``, which compares the figures with ``runs/signoff.csv``::

    FAIL  record       12 of 14 items passed, 0 s
            fail power_mw: 6.6033, recorded as 6.8873 (within 0.138)
            fail setup_slack_ns: 0.017852, recorded as 0.1063 (within 0.0213)

The recovery changes both figures by design, so the run was repeated with
``--record`` (``-j 4``, 29 min) to write them::

    figures: synth_cells=30046 ... power_mw=6.6033 period_ns=1.0667 setup_slack_ns=0.017852 hold_slack_ns=0.00755 timed_endpoints=11308 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS lundy_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The recovered tile is signed off, with +17.9 ps of setup at SS and +7.6 ps
of hold at FF.

Not done here: the tile's flat timing inside the top (``make check-flat``)
on the recovered tile, which needs the top's sign-off.
