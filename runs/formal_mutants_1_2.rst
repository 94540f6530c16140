Formal proofs of the surviving mutants on the release 1.2 RTL
==============================================================

Three of the six mutants that survive sign-off's bench change no output,
and our own proofs in ``tb/formal/`` show it (run record *Mutant survivors
of the base design*, section Proofs). They had not run since release 1.0.
Release 1.1 put one clock gate per stripe into the summary module, and
release 1.2 gives each lane a separate SRAM clock (``sram_clk``), so the old
script no longer read the lane or the summary. This run brings the proofs
up to the release 1.2 RTL and runs them again.

Numbering
---------

Sign-off's mutant check ran on the working tree after commit 2938b21. Its
only RTL changes were the lane SRAM gates, which were then committed
unchanged as 40d6c0e, and the top-level file that the check read equals
that of commit ad6a1b4. The draw and the verdicts are those of the release
1.1 record run: 26 of 30 caught over all modules and 18 of 20 in control
logic, with the same six survivors::

  PASS  mutants      2 of 2 items passed, 636 s
    note: survivor 4 (all): rtl/bpc_mq_byte_out.sv:157: g_lane[2].u_lane.u_mq.u_byte_out.upper is never reset
    note: survivor 30 (all): rtl/bpc_mq_byte_out.sv:34: bit 12 of a constant inverted in 'value[35 - position -: 12]',
      in the logic of g_lane[0].u_lane.u_mq.u_byte_out.first_window (Yosys's $shiftx, pin A, bit 12 of 47)
    note: survivor 92 (control): rtl/bpc_lane_summary.sv:61: g_lane[2].u_lane.u_coder.update_valid inverted as the
      condition of 'if (update_valid) begin', in the logic of g_lane[2].u_lane.u_summary.applied_rows

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Mutant
     - Release 1.0
     - Place
     - Change
   * - 4
     - 4
     - ``bpc_mq_byte_out.sv:157`` (lane 2)
     - ``upper`` not reset
   * - 30
     - 32
     - ``bpc_mq_byte_out.sv:34`` (lane 0)
     - bit 12 of the window operand inverted
   * - 92
     - 92
     - ``bpc_lane_summary.sv:61`` (lane 2)
     - ``update_valid`` inverted for ``applied_rows``

The other three survivors are 2 and 25 (extra column fetches) and 103
(``after_valid`` stuck at 0), which the lane fetch and cycle checks catch
outside sign-off. They were not part of this run.

Changes to the proofs
---------------------

The clock gate wrapper is now read with our own model of the kit's cell
(``tb/formal/clock_gate_cell.sv``), a latch that is transparent while
``CLK`` is low and holds ``GATE | SCE``, ANDed with ``CLK``. A gated flop
then loads only on a real edge of its gated clock, so the lane property and
the summary miter run in multiclock mode, where the clock is a free input
and every edge is modelled. The byte-out stage has no gate and keeps the
single-clock model.

The summary module is read with the wrapper and the cell model and
flattened before the mutant is applied, so its file holds the stripe
gates. In the lane model ``sram_clk`` is tied to ``clk``, because at the
top both come from the same clock through gates with the same enable and
test enable. ``scan_en`` is held at 0, as in every bench run. The lane's
files are taken by name pattern (``bpc_lane*.sv`` and ``bpc_mq_*.sv``), so
a new lane file is read without editing the script.
Each task now ends after 1,800 s, and a task that times out fails the
script. The script prints each verdict with its run time.

Results
-------

The proofs ran on the working tree after commit ad6a1b4, whose ``rtl/``
had no changes and did not change during the run. All tasks ran one after
the other on three cores, in 854 s of wall time::

  taskset -c 12-14 tb/formal/prove_mutants.sh build/h_formal/proofs

  equiv_30                     277 are proven and 0 are unproven, 2 s
  equiv_30c                    276 are proven and 1 are unproven, 5 s
  lane_proof                   DONE (PASS, rc=0), 25 s
  lane_control                 DONE (FAIL, rc=0), 149 s
  summary_proof                DONE (PASS, rc=0), 607 s
  summary_control              DONE (FAIL, rc=0), 56 s
  byte_out_proof               DONE (PASS, rc=0), 4 s
  byte_out_control             DONE (FAIL, rc=0), 2 s

The script exited 0.

.. list-table::
   :header-rows: 1
   :widths: 10 42 24 24

   * - Mutant
     - Proof
     - Verdict
     - Time
   * - 4
     - miter of the byte-out stage and its mutant, any inputs after one
       reset
     - proved equivalent
     - 4 s
   * - 30
     - every matched signal of the byte-out stage (277)
     - proved equivalent
     - 2 s
   * - 92
     - ``update_rows`` unchanged in every update cycle, on the whole lane
       with its gates and free SRAM read data, then the summary miter
       under that constraint
     - proved equivalent
     - 25 s and 607 s

Every control failed, as it must:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Control
     - Change
     - Result
   * - ``equiv_30c``
     - top bit of C in the window forced to 1
     - 1 of 277 signals unproven (``first_window[11]``)
   * - ``byte_out_control``
     - CT left without reset as well
     - assertion fails at step 7
   * - ``lane_control``
     - asserts that no update happens after a reset
     - assertion fails at step 27
   * - ``summary_control``
     - ``update_rows`` left free
     - assertion fails at step 3

The lane control's counterexample is a reset, a dispatch and a block
start, after which the descriptor gate and all eight stripe gates pass a
clock edge and the coder reports an update, so the gated clocks do tick in
the model. A clock cycle takes two steps there, and the trace has 14 rising
edges, as many cycles as the single-clock model of release 1.0 needed.
The lane's inputs are free, so in this trace the dispatch comes without a
claim or a load, and the proof holds for every input sequence, not only
those that the scaler sends. The summary control's trace is a reset and
one update whose ``update_rows`` differs from the cycle before.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Task
     - Release 1.0 RTL
     - Release 1.2 RTL
   * - mutant 30 (32), matched signals
     - 277 proven
     - 277 proven, 2 s
   * - mutant 4 miter
     - 5 s
     - 4 s
   * - lane property (no gates in 1.0)
     - 13 s
     - 25 s, multiclock
   * - summary miter (no gates in 1.0)
     - 54 s
     - 607 s, multiclock
   * - lane control
     - fails at step 14
     - fails at step 27

The summary miter is now the slowest task. An earlier trial run of the
script took 474 s for it, so its time varies, and the 1,800 s limit is
about three times the longer figure.

Open and not checked
--------------------

- Sign-off still counts 4, 30 and 92 as survivors, because its own proof on
  the whole design does not decide them within its minute. The bars are met
  without them.
- The proofs take the lane and the modules alone. The tie of ``sram_clk``
  to ``clk`` rests on the top's two lane gates sharing their enable and
  ``test_mode``, which no proof here checks.
- Scan was not modelled. With ``scan_en`` high every gate of the lane and
  the summary opens, and that case was not proved.
- The script runs outside ``make`` and CI, so it has to be run by hand
  after a change to the lane, summary or byte-out RTL.
