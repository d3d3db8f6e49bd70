Sizing of the lane count
========================

The lane count is the main size knob of the engine. We synthesised the full
RTL at commit 4fba72c with each accepted lane count (flow/config.mk settings,
``make synth FLOW_BUILD=... VERILOG_TOP_PARAMS="LANES L"``) and counted the
cells of ``1_2_yosys.v``.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Area (um2)
     - Flops
     - Stall copies
     - Model rate (bench window)
   * - 2
     - 77,538
     - 18,615 (8,578 of it macros)
     - 8,447
     - 5
     - 1.957
   * - 3
     - 103,536
     - 21,970 (8,578 of it macros)
     - 10,779
     - 6
     - 2.397

Both counts exceed the plan's estimate of about 50,000 cells. Most of the
logic is the carry-save multipliers (about 7,300 majority and 15,000 XNOR
cells), whose count follows the widths that the bit-exact arithmetic needs,
and the 8,447 pipeline flops of the 1.0 GHz stage budget. One lane is not
accepted, because lane 0's direction needs lane 1 of the same group.

We chose ``LANES = 2``. It is the count nearest the estimate, it stays
within the specification's ceiling of 100,000 cells once the clock tree, scan
and repair buffers are added (about 10 to 20% more), and it meets the rate
target with room: the model gives 1.957 samples a cycle against 1.6, with
0.43% of groups stalling where 24.9% would still pass. The workload bench run
measured 1.954 at commit 4fba72c (``signoff run signoff/ele.toml --only
lock,design,bench``).

The cell figure is the synthesised count; placed counts are in the run table
(``runs/README.rst``).
