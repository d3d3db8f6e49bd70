Stock clock tree and global route on the trial placement
========================================================

To see what the next stage must handle, the placed database of run 3
(commit 37b28bf) was taken through the flow's own clock tree and global
routing steps, with none of our clock or repair hooks (``make grt`` in a copy
of the build folder, ``SKIP_INCREMENTAL_REPAIR=1``, four threads, 16 minutes
for global routing). The timing below was read after global routing with
``estimate_parasitics -global_routing``, ``scan_en`` and ``test_mode`` held at
0, at SS for setup and FF for hold.

Global routing has no overflow. Usage is 16% overall, 33% on M2 and 27% on
M3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              763599        254718           33.36%             0 /  0 /  0
    M3             1013793        275110           27.14%             0 /  0 /  0
    Total          4638559        744005           16.04%             0 /  0 /  0

Timing::

    u_broadcast.point[29]$_DFF_P_/SI ...                 1264.77 1501.14 -236.37 (VIOLATED)
    gen_lane[0].u_lane.linear_sum_13[13]$_DFF_P_/D ...   1262.82 1301.36  -38.54 (VIOLATED)
    u_pair_queue.gen_entry[3].u_gate_entry.u_gate/ENA    1151.37 1214.54  -63.17 (VIOLATED)
    u_tile_port.input_data_q[121]$_DFF_P_/D (hold)        391.73   73.89 -317.84 (VIOLATED)
    Clock clk_core  249.80 setup skew

Three causes stand out, and each belongs to the next stage:

* The worst setup paths end on scan inputs. Until the chains are stitched,
  the scan flop swap hangs every flop's scan input on its chain's
  ``scan_in`` port, so fifteen nets cross the die, and a scan input keeps its
  setup check at the functional period whatever ``scan_en`` holds. Stitching
  by location makes each of these a short hop between neighbours.
* Hold misses by up to 318 ps at the tile port's input flops, because the
  stock flow does not read the constraints again after the tree, so the port
  delays still count from an ideal clock. Our clock script must set
  ``clock_tree_built`` and source the SDC before repair.
* The stock tree gives 250 ps of skew on ``clk_core`` with 145 gated
  branches, and buffers the SRAM clock pins on a tree of their own. Our clock
  script puts them on the register tree and sets the clock wire RC.

Functional paths to flop data pins miss by at most 38.5 ps, and the worst
clock gate enable (a pair queue entry) by 63 ps, before any repair with the
tree in place. This run is a probe, not part of the flow, and nothing in it
was repaired after global routing.
