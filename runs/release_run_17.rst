Run 17: release 1.1, signed off
================================

Run 17 is ``make release-check`` at commit 38a1a0c on twelve threads: a
clean clone beside the working checkout, its build folder under
``/var/cache``, every stage from synthesis to the views in one go, with no
fast-forward and no resumed stage. The code is that of commit e7c1f50 (the
post-route hold step extracts a copy of the routed database in a session of
its own); the commits after it change documents, run records, the hold
step's header comment and ``signoff/pending``, from which the routing, DRC
and LVS rows of run 15 were taken out so that this run would judge them.

Its sign-off run ends ``SIGNOFF PASS ele``. This is release 1.1. Release
1.0 remains run 10 (commit e524302), which was not signed off.

Stage times
-----------

File times of the stage logs; the run began at 05:10:33 and ended at
08:13:55, 3 hours 3 minutes in all.

.. code-block:: text

   synthesis                                     10 min
   floorplan, macros, taps, power grid            2.5
   placement                                     15
   clock tree, shift hold repair, func slack     12
   global routing with repair                    12
   detailed routing with the hold step           77   (router about 67, hold step about 9)
   fill, final report, GDS                        8
   sign-off (signoff run signoff/ele.toml)       24
   own checks, views and their check             24

A CI run from a clean clone (``bash .ci/run``, empty home folder) of the same
commit ran beside the first 40 minutes of this run and passed.

Tool lines
----------

.. code-block:: text

   4_1_cts.log      Clock clk_core balanced: 8387 sinks, arrival 319.0 to 353.4 ps, 1% 324.4, 99% 348.9
                    Clock clk_ring balanced: 126 sinks, arrival 160.3 to 171.2 ps
                    [INFO RSZ-0032] Inserted 4570 hold buffers.
   5_1_grt.log      [INFO GRT-0018] Total wirelength: 529139 um
                    [INFO RSZ-0032] Inserted 164 hold buffers.
   5_2_route.log    [INFO DRT-0199]   Number of violations = 0.
                    ECO func, extracted, before the threshold voltage swaps
                      slow: worst setup 46.0 ps, worst hold 23.4 ps
                      fast: worst setup 204.1 ps, worst hold -9.0 ps
                    ECO func round 1: 434 hold endpoints under 15 ps, 563 cells one step slower
                    ECO func round 2: 94 hold endpoints under 15 ps, 49 cells one step slower
                    ECO func round 3: 54 hold endpoints under 15 ps, 7 cells one step slower
                    ECO func round 4: 51 hold endpoints under 15 ps, 4 cells one step slower
                    ECO func: 48 hold endpoints left under 15 ps
                    ECO func: clock of u_tile_bank0.u_macro one step faster (setup 46.0 to 46.0 ps,
                    hold 1.8 to 8.0 ps)
                    ECO shift round 1: 1 hold endpoints under 15 ps, 1 cells one step slower
                    ECO: 624 data path cells one threshold voltage step slower,
                    2 SRAM clock cells one step faster
                    ECO func, at the end of the step
                      slow: worst setup 46.0 ps, worst hold 28.7 ps
                      fast: worst setup 201.3 ps, worst hold 8.0 ps

The tree, hold buffer and global routing figures equal run 15's. Detailed
routing did not: the router's violation counts differ from run 15's (3,039
against 3,056 at 30% of the first pass),
and the hold step read +46.0 ps of setup at SS before its swaps where run 15
had read +42.6 ps. The router is not bit-reproducible between these two runs
on twelve threads; this was not examined further.

Sign-off
--------

``build/signoff/ele/report.json`` of the run:

.. code-block:: text

   SIGNOFF PASS ele: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        36 of 36     PASS  routing      6 of 6
   PASS  electrical   13 of 13     PASS  drc          3 of 3
   PASS  clocks       16 of 16     PASS  lvs          7 of 7
   PASS  gatesim      22 of 22     PASS  ir           2 of 2
   PASS  goals         2 of 2      PASS  record      16 of 16
   figures: bench_samples_per_cycle=1.95 synth_cells=77753 die_area_um2=37987
            cell_area_um2=11686 wire_length_um=4.0695e+05 power_mw=67.261
            setup_slack_ns=0.046024 hold_slack_ns=0.003191
            placed_cells=83766 utilisation_pct=56.22 clock_slew_ps=25.446
            port_skew_ns=0.0177 ir_drop_pct=1.92 router_violations=0 drc_violations=0

The ``drc`` check ran the deck on 77 of the die's 384 windows and does not
judge 33,934 markers in 16 rules that stock blocks break too (its notes);
``lvs`` traced the GDS's metal and vias to the cells' pins, with the SRAMs
as black boxes, since the platform has no LVS deck.

Worst three paths per mode and corner (slack in ps, endpoint, start point;
from ``timing/<mode>/<corner>/sta.tsv`` of the sign-off run, register
names without their cell suffix, ``...`` for ``gen_row[0].gen_column[N]``):

.. code-block:: text

   func  SS setup  +46.0  u_sequencer.u_gate_endpoint.u_gate/ENA        gen_lane[0].u_lane.address_21[1]
                   +55.1  gen_lane[1].u_lane.u_reciprocal.mantissa_1[9] gen_lane[1].u_lane.z_1[21]
                   +55.5  gen_lane[1].u_lane.u_reciprocal.mantissa_1[10] gen_lane[1].u_lane.z_1[21]
   func  SS hold   +25.5  u_load_port.input_data_q[56]/D                load_data[56]
                   +31.6  u_transform...product_carry_1[15]/SI          u_transform.first_camera[55]
                   +32.3  u_transform...product_carry_1[25]/SI          u_transform...product_high[2]
   func  TT setup +157.6  u_tile_port.input_data_q[27]/D                tile_data[27]
                  +161.0  u_tile_port.input_data_q[90]/D                tile_data[90]
                  +161.1  u_tile_port.input_data_q[95]/D                tile_data[95]
   func  TT hold   +20.1  u_load_port.input_data_q[56]/D                load_data[56]
                   +21.9  u_scoring.valid_5/SI                          u_scoring.tag_4[6]
                   +22.2  gen_lane[1].u_lane.normal_y_15[12]/D          gen_lane[1].u_lane.normal_y_14[12]
   func  FF setup +203.0  u_tile_port.input_data_q[27]/D                tile_data[27]
                  +203.9  u_tile_port.input_data_q[88]/D                tile_data[88]
                  +205.0  u_tile_port.input_data_q[95]/D                tile_data[95]
   func  FF hold    +8.0  u_tile_bank0.u_macro/wd_in[61]                u_tile_port.write_data_q[61]
                   +10.1  u_tile_bank0.u_macro/wd_in[33]                u_tile_port.write_data_q[33]
                   +11.9  u_tile_port.input_data_q[126]/D               tile_data[126]
   shift SS setup +247.2  u_ring.u_bridge.held_read_data[3]/D           u_ring.u_bridge.held_address[6]
                  +253.2  u_ring.u_bridge.held_read_data[5]/D           u_ring.u_bridge.held_address[6]
                  +260.8  u_ring.u_bridge.held_read_data[1]/D           u_ring.u_bridge.held_address[6]
   shift SS hold   +25.5  u_load_port.input_data_q[56]/D                load_data[56]
                   +25.9  u_core_reset.u_sync.sync_q1/D                 rst_core_n
                   +31.6  u_transform...product_carry_1[15]/SI          u_transform.first_camera[55]
   shift TT setup +499.7  u_ring.u_bridge.held_read_data[3]/D           u_ring.u_bridge.held_address[6]
                  +502.5  u_ring.u_bridge.held_read_data[5]/D           u_ring.u_bridge.held_address[6]
                  +507.2  u_ring.u_bridge.held_read_data[1]/D           u_ring.u_bridge.held_address[6]
   shift TT hold   +14.4  u_core_reset.u_sync.sync_q1/D                 rst_core_n
                   +20.1  u_load_port.input_data_q[56]/D                load_data[56]
                   +21.9  u_scoring.valid_5/SI                          u_scoring.tag_4[6]
   shift FF setup +624.5  u_ring.u_bridge.held_read_data[8]/D           u_ring.u_bridge.held_address[1]
                  +626.5  u_ring.u_bridge.held_read_data[4]/D           u_ring.u_bridge.held_address[1]
                  +637.6  u_ring.u_bridge.held_read_data[1]/D           u_ring.u_bridge.held_address[1]
   shift FF hold    +3.2  u_core_reset.u_sync.sync_q1/D                 rst_core_n
                    +8.0  u_tile_bank0.u_macro/wd_in[61]                u_tile_port.write_data_q[61]
                   +10.1  u_tile_bank0.u_macro/wd_in[33]                u_tile_port.write_data_q[33]

Before and after
----------------

.. code-block:: text

                                  run 15 (2bcad4c/0883207)     run 17 (38a1a0c)
   verdict                        SIGNOFF FAIL, 26 passed      SIGNOFF PASS, 29 passed
   routing                        30,546 router-check items    pass, 0
   drc                            26,269 markers, 3 wires      pass, 0
                                  missing from the GDS
   lvs                            3 wires missing              pass
   func setup at SS               +42.6 ps                     +46.0 ps
   worst hold (shift, FF)         +3.4 ps                      +3.2 ps
   func hold at FF                +8.0 ps                      +8.0 ps
   hold step                      579 + 2 cells                624 + 2 cells

The extraction of a copy in its own session (commit e7c1f50) is judged by
this run: the hold step leaves the wires as the router wrote them, and
routing, DRC and LVS pass.

Own checks and views
--------------------

``make signoff`` then ran our own checks on the final database:
``SCAN SHIFT PASS`` (sixteen chains, 8,507 scan flops), ``SCAN CAPTURE
PASS``, ``RESET XSIM PASS`` on the RTL, the synthesised and the final
netlist. ``scripts/figures.py`` (``runs/block_figures.txt`` and
``runs/stall_broadcast.txt`` are this run's):

.. code-block:: text

   SLVT share 6.64%, bound 32%: PASS
   clk_core setup skew at slow without derates 33.0 ps, bound 25 ps: MISS
   clk_core unshared clock variation at slow 28.0 ps, bound 15 ps: MISS
   clk_core setup skew at fast without derates 18.2 ps, bound 25 ps: PASS
   clk_core unshared clock variation at fast 16.4 ps, bound 15 ps: MISS
   clk_core insertion delay at slow 327.2 ps, bound 350 ps: PASS
   stall nets      +46 ps at SS, +499 ps at FF, 6,712 flops reached
   broadcast nets +139 ps at SS, +504 ps at FF, 538 flops reached

The three clock figures that miss are listed in ``signoff/pending`` after
three attempts, as in runs 13 and 15; ``make signoff`` therefore ended with
an error from ``make figures`` alone. ``make views`` wrote every view and
``make check-views`` ended ``VIEWS CHECK PASS``: 693 items, the timing
models within 0.56 ps of flat timing at SS and FF, and each stand-alone SDC
within 0.002 ps of the flow SDC's worst setup and hold.

Two more sign-off runs followed in the same clone, each with its own
``--out``. ``signoff run signoff/ele.toml --record`` wrote
``runs/signoff.csv`` from this layout and ended ``SIGNOFF PASS ele: 28
passed`` (``record`` not applicable, as the run writes it; the tool refuses
``--record`` together with ``--release``). ``signoff run signoff/ele.toml
--release``, with the release bars and that record, then ended ``SIGNOFF
PASS ele: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, ``record`` 16 of 16.

What was not run or stays open
------------------------------

- The clock skew at SS and the unshared clock variation (above), from the
  ungated register tree; no own trunk was written.
- Hold margin is thin: +3.2 ps at FF in ``shift`` on the ``rst_core_n``
  synchroniser and +8.0 ps in ``func`` on tile bank 0's write data, where
  the tool notes read hold inside a block 4 to 6 ps worse in flat timing at
  a top. The hold step left 48 ``func`` endpoints under its 15 ps margin,
  their data path cells already RVT.
- In ``shift`` the hold step reads the ``rst_core_n`` path about 11 ps
  above sign-off. A trial on run 14's routed database showed two causes in
  the step's session: it reads the mode's SDC before the parasitics, and with
  both corners loaded the port budgets take another reference register
  (``u_tile_port.input_data_q[1]`` there, against sign-off's
  ``u_regfile.config_register[3].value_q[14]`` in run 14). Reading the
  parasitics first lowered the step's figure from +18.5 to +13.1 ps; sign-off
  read +4.0 ps. The step was not changed.
- Three mutants survive, with their reasons in ``signoff/pending``.
