Verification
============

The reference model and the testbenches are written from this
specification alone, by a different author than the RTL, and they check
every output of the level in every cycle against an exact prediction.

Reference model
---------------

``model/lundy_model_pkg.sv`` is a SystemVerilog package with exact integer
arithmetic and no floating point. It provides:

.. list-table::
   :header-rows: 1

   * - Function
     - Purpose
   * - ``fp16_op``
     - FMA, MUL, ADD and MOV in binary16 with one rounding to nearest even
   * - ``xcu_eval``
     - the transcendental algorithm of :doc:`spec`, from the shared
       coefficient table
   * - ``source_value``
     - constant select, swizzle, ``abs`` and ``neg`` of one source
   * - ``lundy_lane_model``
     - one lane's register file with the write edges of the pipeline
       (W0 and W1 at ``k+9``, W2 at ``k+11`` and ``L+2``) and the reads as
       after ``k+3``

The model's transcendentals are checked against the exact functions by
``tools/xcu_accuracy.py``, which builds ``tools/xcu_dump.sv`` with
Verilator, evaluates every one of the 65,536 inputs of each function and
compares them with mpmath. It fails when a function leaves the accuracy
that :doc:`spec` states or when a special input differs from the table, and
it was seen to fail on a copy of the table with one coefficient changed.
Its output is kept in ``runs/xcu_accuracy.txt``.

Tile bench
----------

``tb/lundy_tile_tb.sv`` drives the tile's ports at its own edges and checks
``ex_valid`` and ``ex_data`` in every cycle. Results are observed by
exporting registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=fma_edge``
     - zeros, subnormals, infinities, NaNs, overflow, ties and cancellation
       in every split mode and every operation
   * - ``test=random``
     - random bundles with every field, dependent chains at the shortest
       allowed distances, constants, swizzles, out-of-range registers
   * - ``test=xcu_all``
     - every transcendental on all 65,536 inputs, bit for bit
   * - ``test=timing``
     - the exact write and read edges, write-port priority and the W2 rule
   * - ``test=reset``
     - reset in mid-traffic with writes in flight at every distance, then a
       bundle in the first cycle the tile accepts

Top bench
---------

``tb/lundy_alu_tb.sv`` drives the issue, load-return and AHB-Lite ports,
models the export receiver, and checks every output in every cycle,
including ``iss_ready`` and ``ld_ready`` against a cycle model of the credit
counter and the W2 schedule. Its runs are listed in
``designs/lundy_alu.json``. The workload run sustains issue with every lane
enabled, each bundle a full FMA pair with a transcendental and an export and
no load returns, against a 16-deep receiver that returns each credit from a
register one cycle after ``ex_valid``. It prints
``FIGURE bundles_per_kcycle`` over 1,000 cycles of steady issue. The latency
run prints ``FIGURE fma_latency_cycles`` and ``FIGURE xcu_latency_cycles``,
each the shortest dependent issue distance seen at the ports plus the
issue-to-read offset, which the same run pins down with load returns.

In every run, a bundle or a load return accepted at an edge at which the
core domain is in reset is an error. That is any edge from ``A+4``, where
edge ``A`` is the first ``clk`` edge that samples ``rst_n`` low, up to
``R+3``. The resets run drives ``rst_n`` low at sixteen points of the
``clk`` cycle, none of them on an edge, and takes ``A`` from its own timing
of ``rst_n`` and ``clk``. Each point is run twice, once with an export bundle
offered at every edge and once with bundles that do not export, so that the
reset meets ``iss_ready`` both after an edge that took a credit and after
one that did not. A load return with ``ld_wmask`` 1111 in every lane is
offered at every edge. The receiver grants 31 credits, and the run requires
a bundle and a load return at ``A+3`` to show that both readies were high up
to the reset. After each release it checks that the first load return is
accepted at ``R+5`` and the first bundle at ``R+7``.

Crossing testbench
------------------

``tests/crossing/lundy_crossing_tb.sv`` connects ``lundy_ahb_slave``,
``lundy_handshake`` and ``lundy_reset_sync`` as the top does, models
``LANE_EN`` and drives AHB-Lite itself. It runs in Icarus with a latch model
of the kit's clock gate (``tests/crossing/icg_model.sv``). In each case a
write of ``0x1111`` to ``LANE_EN`` is taken by the core, ``clk`` stops
before the acknowledge edge, and ``hresetn`` is held low for five ``hclk``
cycles, which drops the write. A write of ``0x2222`` follows in the first
cycle after ``hresetn``, and ``clk`` restarts between 0 and 8 ns after its
request rises, in steps of 20 ps (401 points). The first edge after the
restart raises the acknowledge of the dropped write. The second write must
end with ERROR or take effect, and it fails when it ends with OKAY although
the core never took it.

.. list-table::
   :header-rows: 1

   * - Acknowledge delay
     - Sequence delay
     - Core reset
   * - 150 ps
     - 50 ps
     - ``rst_n`` falls as the first request rises, and the core is in reset
       from the second edge after the restart
   * - 450 ps
     - 50 ps
     - as above
   * - 450 ps
     - 50 ps
     - ``rst_n`` falls while ``clk`` is stopped, and the core is in reset
       from the fifth edge after the restart
   * - 50 ps
     - 450 ps
     - as in the first row
   * - 100 ps
     - 100 ps
     - as in the first row

The delays are transport delays from ``acknowledge_core`` and
``taken_sequence_core`` to the synchronizers. Icarus merges an input port
with the variable that drives it, so the delayed copies are forced into the
first flop of each synchronizer rather than onto ``async_in``.
``make check-crossing`` runs the testbench on ``rtl/`` and then on a copy of
``lundy_handshake.sv`` that clears the acknowledge and the sequence bit at
one edge, which must fail. That copy ends the second
write with OKAY without a take at 10 of the 401 points in the first case, 40
in the second and 14 in the third. Both runs take about 4 s together.

Sign-off checks
---------------

The installed ``signoff`` command runs both benches on the RTL, on the
synthesized netlist and on the final netlist (gate-level simulation from
random starts), measures coverage and draws mutants. Its configuration is
in ``signoff/``. The project's own scripts cover what it does not check:

.. list-table::
   :header-rows: 1

   * - Script
     - Check
   * - ``tools/scan_shift_sim.py``
     - traces every chain from ``scan_in`` to ``scan_out`` in a netlist
       and shifts a pattern through it in simulation
   * - ``tools/reset_xcheck.py``
     - a four-state Icarus simulation in which no control output is
       unknown after reset
   * - ``tools/vt_mix.tcl``
     - the Vt mix and TT leakage of a level
   * - ``tools/ir_sum.py``
     - the IR drop of the tile and the top added per rail
   * - ``tools/check_floorplan.tcl``, ``tools/check_floorplan_top.tcl``
     - utilization, outline, channels, pin edges, orientation, chains and
       routing layers
   * - ``flow/placed_checks.tcl``
     - unconstrained endpoints, illegal placement and unconnected supplies
       of a placed database
   * - ``tools/mutant_proof.py``
     - that a mutant which the mutation check leaves undecided changes no
       output (see `Mutants`_)

Each of these was seen to fail once on a bad input. The small inputs that
the scripts' own test uses are in ``tests/cases/``.

Mutants
-------

The mutation check replaces a mutant that its own proof shows to change no
output, but that proof gives up after about a minute, so a mutant deep in a
datapath or behind a reset can stay a survivor although no input reaches
it. ``tools/mutant_proof.py`` decides such mutants. It copies the module
with the one change, under the module's name with ``_mutant`` added, and
builds a miter from ``tests/formal/`` that drives both copies from the same
inputs and asserts in every cycle that their outputs are equal, from a start
of zeros and with ``scan_en`` at 0. The control is checked together with the
transcendental unit, on the tile's ports and on everything the control
drives into the register file, the FMA pair and the swizzles. The register
file's read data is left free, and W2 data is compared only in the
components that W2 writes. The kit's clock gate is read as a box. Its latch
is open while ``clk`` is low, so each flip-flop behind a gate is turned into
a flip-flop on ``clk`` with the gate's enable, and one step of the check is
one cycle. A bounded check runs in SymbiYosys with ABC's ``bmc3``, and then
an unbounded proof: ABC's ``pdr`` for the FMA and, for the control with the
transcendental unit, ABC's ``scorr`` followed by 8-step induction on the
same model. That miter also asserts helper invariants, which are proved
with the outputs. Two mutants that the benches catch run through the same
miters without the helpers, and the script fails unless each gives a
counterexample. It runs from the project's root with ``--work`` naming a
directory for the copies and the runs, and takes about 25 minutes with two
jobs, most of them in the bounded check of the control.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Drawn in
     - Result
     - Reason
   * - ``lundy_fma.sv:333``, ``group_zero[331]`` inverted, which is
       ``group_zero[1][11]``
     - tile
     - equivalent, proved
     - The group covers magnitude bits 8 and 7. The count reaches it only
       when magnitude bits 48 to 9 are zero and the exponent cap is 40 or
       more. Such a cap needs an exponent sum of 41 or more, so both
       operands are normal and the product has its leading one at window
       bit 33 or 34. Only an addend with its LSB below bit 9 could cancel
       it that far, and such an addend is below 2^19.
   * - ``lundy_fma.sv:202``, ``addend_index <= 8'sd0`` compared with 1
     - top (``u_tile_9``)
     - equivalent, proved
     - An addend with its LSB at bit 1 becomes the sticky bit. That index
       needs an exponent sum of ``c_exp + 37``, so both operands are normal
       and the round bit is at window bit 21 or above. Both forms of the
       addend lie wholly below it and give the same bits from 13 up and a
       nonzero remainder, so the rounded result is the same.
   * - ``lundy_tile_ctrl.sv:136``, reset value of ``xcu_valid`` at 1
     - tile
     - equivalent at the tile's ports, proved
     - ``xcu_valid`` only starts the transcendental unit. W2 is written on
       the control's own ``xcu_write_valid``, which the reset clears, so an
       operation started by the reset writes nothing, and each later
       operation loads every stage again before its result is written.
   * - ``lundy_perf_counters.sv:40``, ``g_count[2].count_up[26]`` stuck
       at 0
     - top
     - survivor
     - Bit 26 of ``TRANSCENDENTALS`` first rises after 2^26 (about 67
       million) transcendental bundles since the reset or the last clear,
       at most one per cycle. The top bench simulates 4,000 to 9,000
       cycles a second, so that count would take two hours or more, and
       all its runs together have 40 s. The counters are read-only, so no
       test of the top can preset one. A unit bench of
       ``lundy_perf_counters`` (``tests/counters``, ``make check-counters``)
       presets each counter by ``force`` to 2^k - 1 and checks the carry
       into every bit k from 1 to 31; it fails on a copy with this bit
       stuck at 0. The mutation check does not run it, because it simulates
       its mutants in the flattened top, so the mutant still counts as a
       survivor there.

The script's last output is kept in ``tests/formal/mutant_proofs.txt``.
The mutation check still counts these four as survivors, and its bars
allow for them. Because they change no output or need a long count, no
run of the level benches was added for them. ``test=reset`` of the tile bench already checks
that no write of an operation flushed by the reset lands.
