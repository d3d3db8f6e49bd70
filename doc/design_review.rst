Design review
=============

The plan was reviewed before design work by three independent readings of
the requirements and the plan: ordinary operation (O), limits, errors and
mode changes (L), and budgets (B). A second reading of the plan added the
cases S1 to S3, the SRAM clock gating of release 1.3 the cases P1 to
P5, and the 1.1 GHz grade the cases P6 and P7. Each row gives the failing case, its severity, the fix and
the test or run that covers it. A covering entry names a bench run
(``+test=NAME``) or a run record in ``runs/``; an entry marked *open* is not
covered yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Three lanes on three words of one bank: a single holding register must
       keep the previous group's data and catch lane 0's word at once, and
       the SRAM drives X a cycle later.
     - serious
     - Two-entry read buffer per lane, written only when that lane's own read
       returns. No read issues in a cycle stalled by the FIFO or a tile write.
     - ``+test=conflicts``
   * - O2
     - A uniform 2/4/8/16 mix with two lanes peaks at 1.845 samples a cycle,
       which leaves room for conflicts on only 16.6% of groups.
     - serious
     - Four-entry pair queue, a fixed workload mix, and the model's largest
       conflict rate that still meets 1.6.
     - ``+test=workload`` figure, model rate in ``runs/``
   * - O3
     - The kit's ``fakeram_256x128`` model ORs writes, so frame 2 cannot clear
       a pixel bit that frame 1 set.
     - serious
     - Own overwrite models of both macros, named in the sign-off
       configuration.
     - ``+test=workload`` (the second tile clears bits of the first)
   * - O4
     - Sampling never reached P1, and with 16 samples over 15 cm every sample
       fell on P0.
     - minor
     - Four fraction bits in the step and the first sample half a step in.
     - ``+test=edges``
   * - O5
     - A full score FIFO stopped the engine at once, though the next score was
       at least 512 cycles away.
     - minor
     - The FIFO stalls only when a particle's last group reaches the
       accumulator while it is full.
     - ``+test=backpressure``, ``+test=conflicts``
   * - L1
     - A clock gate inferred by synthesis drops a synchronous reset that
       outranks the enable, so a stalled FIFO keeps stale scores through a
       reset.
     - serious
     - Clock gates instantiated through ``ele_clock_gate``, every enable
       includes the reset, and the stall is forced low in reset.
     - ``+test=reset_core``
   * - L2
     - A tile streamed during scoring replaces the current one, and a
       registered tile write that raised the stall froze its own request.
     - serious
     - The tile write stage is never held by the stall, a write always gets
       its bank, tiles are sent between frames, and a sticky status bit
       records a beat accepted during a frame.
     - ``+test=tile``, ``+test=conflicts``
   * - L3
     - A core reset under the bridge's acknowledge hands the ring zero data
       with no error.
     - serious
     - The core half of the bridge is cleared only when both domains are in
       reset, and answers with status *core in reset* while the core is.
     - ``+test=reset_both``, ``+test=reset_ring``
   * - L4
     - A sample near z = 0 or far off axis folds back onto the tile through
       the lens model, or wraps.
     - serious
     - ``Z_NEAR`` and ``R2_MAX`` take such samples off the tile, and x/z and
       y/z saturate.
     - ``+test=edges``
   * - L5
     - With 2-sample segments, half the samples took their direction from the
       previous segment.
     - serious
     - Groups never span segments, and sample 0 takes its direction from
       sample 1.
     - ``+test=edges`` (``twosample`` case)
   * - L6
     - A start could reach the sequencer while the last segment write was
       still in flight.
     - minor
     - A start waits until no load record is open and the last write is done.
     - ``+test=ring``
   * - L7
     - A second ring access during a bridge transfer could overwrite held
       data.
     - minor
     - It is answered busy and not performed.
     - ``+test=ring``
   * - L8
     - Stream ports stay ready for the two cycles before the synchronised reset
       asserts.
     - minor
     - The interface states that those transfers are discarded with the
       reset.
     - ``+test=reset_core``
   * - L9
     - One lane peaks at 1.0 sample a cycle, below the 1.6 target.
     - minor
     - ``LANES`` is chosen between 2 and 3 at the first synthesis.
     - sizing record in ``runs/``
   * - L10
     - Yosys's clockgate pass can only tie the test enable low.
     - minor
     - Explicit gates through ``ele_clock_gate`` with the test enable on a
       port.
     - scan shift simulation through all sixteen chains (``runs/first_pass.rst``)
   * - B1
     - A whole 16x16 multiply, or a three-product sum in one stage, misses the
       period after placement.
     - serious
     - 600 ps of logic per stage at synthesis, two stages per multiplier and
       three for a sum of three products.
     - placed timing record in ``runs/``
   * - B2
     - Two lanes on different words of one bank: the stall held the request
       registers, so the conflict repeated forever.
     - serious
     - A registered served mask, and nothing that raises the stall is held by
       it.
     - ``+test=conflicts`` with its watchdog
   * - B3
     - With ``score_ready`` behind a flop, a score is delivered twice.
     - serious
     - ``score_ready`` drives the output register's gate enable and the FIFO
       read pointer in the same cycle.
     - ``+test=backpressure``, port timing at SS and FF in sign-off (``runs/first_pass.rst``)
   * - B4
     - Feeding every M9 strap hides the SoC's share of the IR drop.
     - serious
     - Sign-off is fed at the landing points promised in the integration
       notes.
     - sign-off ``ir`` check fed at the landing points of the integration notes
       (``runs/first_pass.rst``)
   * - B5
     - The core was sized before the scan flop swap and taps, giving 56.5%
       instead of 54%.
     - minor
     - The core is sized with scan flops and taps.
     - floorplan check in CI
   * - S1
     - The ring has no ready: a response inserted while forwarded traffic
       arrives would collide with it, or wait without limit.
     - serious
     - A two-beat forward buffer takes incoming beats while a response leaves
       and drains in idle beats. Responses are as long as accesses, and busy
       answers replace the access in its own slot.
     - ``+test=ring``
   * - S2
     - The next frame's poses, offered right after a start was written, are
       accepted before the start arrives and overwrite the current frame's.
     - serious
     - The interface allows the next frame's records only after the current
       frame's first score has transferred, when ``load_ready`` already holds
       them.
     - ``+test=workload`` offers them at that point
   * - S3
     - With the clock gates' test enable on ``test_mode``, every gate is open
       in capture, so a stuck stall or enable is never seen by scan.
     - serious
     - The clock gates' test enable is ``scan_en``, so gates follow their
       functional enable in capture.
     - floorplan check in CI (every gate's test enable traced to
       ``scan_en``); the scan capture simulation
       (``scripts/scan_capture.py``, ``make scan-capture``) on the final
       netlist loads 32 random patterns, captures each with one ``clk_core``
       pulse at ``scan_en`` low, and detects a branch of lane 0's stall copy
       stuck at run, the tile port beat gate's enable stuck at 0 and the K1
       configuration gate's enable stuck at 1. With every gate's test enable
       moved to ``test_mode`` in a copy of the netlist, all three faults are
       missed and the check fails.
   * - P1
     - A macro's own clock gate with an enable that differs from its chip
       enable: clocked while idle, it spends the 1.345 pJ a clock edge that
       the gate is there to save, and left unclocked in a cycle with chip
       enable, it loses a read or a write. An enable without the reset breaks
       L1's rule for every gate.
     - serious
     - Each macro's wrapper holds its own ``ele_clock_gate`` on ``clk_core``
       with the enable ``chip_enable | rst`` and the test enable
       ``scan_en``, so a macro is clocked exactly in the cycles that read or
       write it, and in reset.
     - ``make macro-clock-check``: on the flattened RTL, each of the six
       macros is clocked by one gate on ``clk_core`` with ``scan_en`` as its
       test enable, and a SAT proof gives the gate's enable equal to
       ``ce_in | rst_core`` with ``test_mode`` and ``scan_en`` low. ``make
       test-macro-clock-check`` sees it fail on nine mutants of the RTL. The
       netlists follow from sign-off's ``rtl`` and ``equiv`` checks. The
       bench cannot see the gate's pins, so mutant 19 (the reset term
       inverted) survives it and is listed.
   * - P2
     - With the macro clocks gated, the SRAM models in ``tb/sram/`` see no
       edge in an idle cycle and keep the last word. A lane that used read
       data a cycle after it was valid would read a stale word in
       simulation, where it read an unknown value before.
     - minor
     - None in the design. A bench may not reach inside the design, so no
       assertion on the read buffer's timing can be added.
     - *open*
   * - P3
     - The port budgets' reference register was picked afresh in every
       session among registers that tie on the mean clock arrival within
       thousandths of a picosecond, so the hold step and sign-off took
       different registers and the step's correlation failed by 1.19 ps at
       three ``tile_data`` inputs (run 22), while a clean-clone repeat of
       the same commit passed.
     - minor
     - The hold step picks the reference once on the routed design, with
       both corners and the extracted parasitics loaded, and writes its name.
       The hold step's scenes, sign-off and the views name it through
       ``ELE_PORT_REFERENCE``.
     - ``make hold-step-correlation`` on runs 25 and 26 (``release_run_25.rst``,
       ``release_run_26.rst``)
   * - P4
     - The tree builder hung eleven clock gates at the end of its own delay
       chains, and their 150 registers set the balancing target 22 ps later
       than the rest (383.2 ps at the placement estimate), which would put
       the insertion delay past its 350 ps budget (run 23).
     - serious
     - Gates whose registers are more than 5 ps later than 95% of all
       registers move up their chains before the target is taken, measured
       again for up to four rounds.
     - runs 25 and 26 (``release_run_25.rst``, ``release_run_26.rst``),
       insertion delay from ``scripts/figures.py``: 354.1 ps in run 25 with
       this fix alone, 342.7 ps in run 26 with P5's
   * - P5
     - Balancing slows leaves by threshold voltage steps toward a target
       that it estimates at placement. Once routed and extracted, seven
       slowed leaves at the tile port's input registers came out last:
       those registers set the insertion delay at 354.1 ps, and the
       ``tile_data`` inputs into them had +5.1 ps of hold at FF, with no
       cell left to slow on their data paths (run 25).
     - serious
     - The hold step after detailed routing takes the leaf buffers of
       registers under 8 ps of hold, or later than 345 ps at SS, one
       threshold voltage step faster, the leaves of a round together, and
       keeps the step only if setup stays above its floor, the worst hold
       does not fall and no more endpoints fall under 8 ps. Its worst
       slacks come from a path search, since the kept worst slack was not
       renewed after a clock buffer's master changed.
     - run 26 (``release_run_26.rst``): eight leaves, hold at FF +8.2 ps
       and insertion delay 342.7 ps at sign-off, setup at SS +51.4 ps
   * - P6
     - The bound on the register bridge's held address and write data ended
       on ``all_registers -clock clk_core``, which holds no clock gate. The
       address also decodes into the twelve configuration registers' clock
       gate enables, so those paths were timed as ordinary ``clk_ring`` to
       ``clk_core`` paths, hold check included. At 1000 and 4000 ps the
       window happened to equal the bound. At 909 ps the clocks share no
       period and the 13 enables failed setup by up to 461 ps.
     - serious
     - Both held-register bounds end on every endpoint of the capturing
       clock (``-to [get_clocks ...]``), gate enables and SRAM pins
       included, with the hold check cut under the same proof of
       stability. No other crossing ends on a gate or macro pin.
     - ``runs/grade_trial.rst``: run 26's database at 909 ps, the crossing
       class gone with the fix (13 endpoints, -461.3 ps before)
   * - P7
     - The named port budget reference is the register nearest the mean
       clock arrival, not a register at it. ``clk_core``'s registers tie
       within thousandths of a picosecond, but ``clk_ring`` has 126
       registers in a few groups, and on run 36's layout the nearest sat
       0.84 ps before the mean at FF. Every ring and chain 15 budget then
       stood 0.84 ps short of its limit against the mean, and sign-off's
       ``sdc`` check failed them.
     - minor
     - A session that names the reference measures that register's largest
       distance from the mean at the corners it has loaded, and every budget
       on that clock widens by it, rounded up to the next 0.01 ps and
       0.01 ps more: ``-max`` later and ``-min`` earlier, so that no budget
       is looser than its limit at any corner.
     - ``signoff run --only sdc`` on run 36's layout (21 of 21), and run 37
       (``grade_run_37.rst``)
