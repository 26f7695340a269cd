credit-loop-1: the credit loop's stages on route-23
====================================================

The credit loop picks a stream and updates its credit in one core cycle, and the grant then starts the release pass, which flushes the pool and returns released counts to the pick a cycle or two later. Its registers were traced in route-23's final netlist, forward from the grant registers and back from the loop's state registers, and the set is the group ``credit_loop`` of the schedule table in six parts (Plan, Credit loop). The set held 233 registers before, the pick state alone, and left out the grant, the entries, the release pass and the pool.

Every figure below comes from route-23's final database (``build/uasp/final/uasp.odb``, a copy by hash) on sign-off's extraction of it (``SS.spef`` for the slow corner, ``FF.spef`` for the fast one, one corner a session). Sign-off writes one extraction and names it for each corner, so the two files are the same. The table was made with ``make schedule-table THREADS=1 RUN=route-23``. The paths and the resize trial were timed in sessions of their own with the same libraries, constraints and parasitics.

Stages
------

Slack is taken across each part's edge, into its D pins from every other register and input, and out of it to every other endpoint, because a path within a part does not move with the part's offset. Arrivals are the clock pins' latest arrival less the clk_core register mean (303.6 ps slow, 223.6 ps fast). The hold figures out of each part are set by scan paths into the next flop's SI pin, which this mode also times.

.. list-table:: Slow corner (ps)
   :header-rows: 1

   * - Part
     - Registers
     - Setup in
     - Setup out
     - Hold in
     - Hold out
     - Earliest
     - Mean
     - Latest
   * - pick
     - 233
     - 40.3
     - 45.9
     - 115.4
     - 38.3
     - -18.1
     - -11.2
     - -2.7
   * - grant
     - 23
     - 211.3
     - 25.1
     - 145.7
     - 38.9
     - -17.3
     - -11.3
     - -2.5
   * - entries
     - 459
     - 31.7
     - 36.1
     - 74.8
     - 39.5
     - -10.4
     - 12.4
     - 42.1
   * - release pass
     - 39
     - 83.9
     - 134.7
     - 95.7
     - 41.3
     - -19.4
     - -10.5
     - 0.3
   * - release counts
     - 93
     - 70.9
     - 159.4
     - 59.5
     - 36.1
     - -16.6
     - -8.6
     - 0.2
   * - pool
     - 166
     - 25.1
     - 196.6
     - 123.8
     - 40.3
     - -19.1
     - -10.5
     - 6.8

.. list-table:: Fast corner (ps)
   :header-rows: 1

   * - Part
     - Registers
     - Setup in
     - Setup out
     - Hold in
     - Hold out
     - Earliest
     - Mean
     - Latest
   * - pick
     - 233
     - 484.9
     - 495.1
     - 40.9
     - 10.9
     - -13.1
     - -7.1
     - 1.4
   * - grant
     - 23
     - 622.7
     - 438.6
     - 67.5
     - 14.2
     - -11.9
     - -7.0
     - 1.5
   * - entries
     - 459
     - 477.0
     - 400.6
     - 19.4
     - 12.0
     - -15.0
     - 3.0
     - 27.9
   * - release pass
     - 39
     - 531.1
     - 553.8
     - 32.9
     - 15.2
     - -13.3
     - -5.5
     - 4.3
   * - release counts
     - 93
     - 510.7
     - 574.7
     - 20.7
     - 11.8
     - -11.5
     - -4.9
     - 4.2
   * - pool
     - 166
     - 487.3
     - 560.5
     - 46.1
     - 13.6
     - -13.4
     - -6.3
     - 9.1

The stage into the entries' clock gates (``grant_valid`` and the pick state to each gate's enable) had 58.0 ps of setup slack at the slow corner and 438.6 ps at the fast one. The paths that set the slow corner's setup figures, from the session log::

    part pick into setup 40.3 ps: g_entry[9].u_entry.state[2]/QN to u_loop.eligible[14]/D
    part pick out setup 45.9 ps: u_loop.held[13][0]/QN to g_entry[14].u_entry.need[3]/D
    part grant into setup 211.3 ps: u_loop.eligible[1]/QN to u_loop.grant_valid/D
    part grant out setup 25.1 ps: u_loop.grant[4]/QN to u_pool.busy[29]/D
    part entries into setup 31.7 ps: g_entry[9].u_entry.state[2]/QN to g_entry[14].u_entry.need[3]/D
    part entries out setup 36.1 ps: g_entry[9].u_entry.in_order/QN to u_pool.head_first[0]/D
    part pool out setup 196.6 ps: u_pool.staged_any[14]/QN to din_hit[1]/D

The pick itself is not the short stage. Its grant registers have 211.3 ps to spare on their inputs, and the short stage is the one the grant starts: ``~grant`` masks the release arbiter's request, whose grant is the flush that clears the pool's ``busy`` flags. On the worst path the launch clock reaches ``grant[4]`` at 298.5 ps and the capture clock reaches ``busy[29]`` at 251.3 ps (early, derated), with 17.7 ps of reconvergence credit, so the capture edge comes 29.5 ps before the launch edge. Without derating the latest arrivals are 284.3 and 279.0 ps. The two registers share the register tree only down to ``clkbuf_0_clk_core_regs`` (127.3 ps), and below it the launch branch takes 171.2 ps (late) and the capture branch 141.7 ps (early), where the 5% derate on the two sides costs 15.6 ps.

Offsets
-------

The pool's registers can be clocked late. The stage after them has 196.6 ps of setup slack, and hold into them is 46.1 ps at the fast corner, while the stage into them pays for the worst path of the block. The grant's own registers could instead be clocked early, since their inputs have 211.3 ps, but hold out of the grant is 14.2 ps at the fast corner (``grant[9]`` to ``held[11][0]/SI``), which leaves room for less than 10 ps. Proposed row for flow/skew_schedule.csv::

    credit_loop_pool,clk_core,u_stream_scheduler.u_pool.busy*/CLK u_stream_scheduler.u_pool.filled*/CLK u_stream_scheduler.u_pool.staged*/CLK,20,grant register to the pool's busy flags (u_loop.grant[4] to u_pool.busy[29])

``busy[29]`` now arrives at -10.7 ps, so the row moves it about 31 ps later. With the early derate on the capture side that is about 29 ps on the worst path, from 25.1 to about 54 ps at the slow corner, and the same on the pool's other inputs (``g_entry[1].u_entry.state[3]`` to ``u_pool.filled[20]``, 28.1 ps). The stage out of the pool would keep about 166 ps. Hold into the pool at the fast corner would lose the offset as built there, at most 26 ps of its 46.1 ps, and less where delay cells carry it, since an LVT ``BUFx2`` loses about half its delay at the fast corner (run schedule-corners-1). This gain is arithmetic and was not timed. The row needs register sinks in the tree scripts, which build the schedule's rows as macro taps only, so it was not added to the file.

Zero is right for the other parts, with at least 31.7 ps of setup slack on both sides at the slow corner: pick 40.3 in and 45.9 out, entries 31.7 and 36.1, release pass 83.9 and 134.7, release counts 70.9 and 159.4. The grant keeps zero with the pool's row in place.

The weak driver
---------------

``_64269_`` (``INVx1_ASAP7_75t_R`` at (107.1, 33.8) µm) inverts ``grant[4]``'s QN output (net ``_03258_``) and drives net ``_24601_``: 15.0 fF of wire and two pins, ``_64270_/B2`` beside it and ``_69554_/C`` 48 µm to the west, 15.9 fF in all, with 253.1 ps of output slew and 143.7 ps of delay at the slow corner. It is not dont-touch. The resizer left it for these reasons:

- repair_design runs after the tree and at global route with a slew margin of 20%, so it repairs slews over 256 ps of the kit's 320 ps limit, and at placement without a margin. 253.1 ps is under either, and the ECO does not run repair_design.
- repair_timing works only on endpoints under its margin and stops when the worst meets it. At global route it stopped at +40.2 ps against its 40 ps margin, and in the ECO at +25.4 ps against 25 ps, after 11 threshold-voltage swaps and no size change (``7_2_eco.log``). Sign-off then read +25.1 ps.
- Neither the Vt limit nor the cell list held it back. SLVT stands at 8.4% of cells against the 25% cap, and ``INVx1`` is the smallest inverter allowed, since ``*xp*`` cells are barred.

Proposed lines for flow/eco.tcl, after ``repair_timing``. They size up every x1 combinational cell whose output slew is over 150 ps on a setup path within 50 ps, to x2 of the same threshold voltage, so the SLVT share does not change::

    # x1 drivers with slow edges on near-critical paths, which repair_timing leaves once the worst
    # path meets its margin and repair_design (not run here) leaves under 256 ps
    set weak {}
    foreach end [find_timing_paths -path_delay max -slack_max 50 -group_path_count 5000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 150} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {[regexp {x1_ASAP7} $master] && ![regexp {^(DFF|SDF|ICG)} $master]} {
          dict set weak [$inst getName] $inst
        }
      }
    }
    dict for {name inst} $weak {
      set master [[ord::get_db] findMaster [regsub {x1_ASAP7} [[$inst getMaster] getName] x2_ASAP7]]
      if {$master ne "NULL"} {
        puts "ECO weak driver: $name [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
      }
    }

At the slow corner on route-23 the rule picked seven cells: ``_64269_`` and ``_67517_`` (``INVx1``, R), ``_74181_`` (``AND3x1``, SL), ``_74192_`` (``AND4x1``, SL), ``_76322_`` (``AO21x1``, R), ``_76313_`` (``NAND2x1``, R) and ``_70386_`` (``AND5x1``, R). Four flops with slow outputs (``SDFHx1`` state registers of entries 0, 1, 9 and 14, 162 to 211 ps) are left out, since a change there moves the clock tree's load. The resize was made in the session without moving or routing anything, and the nets kept their extracted parasitics, so these figures are an estimate.

.. list-table:: Resize on route-23, sign-off's parasitics (ps)
   :header-rows: 1

   * - Case
     - ``_64269_`` slew, slow
     - grant[4] to busy[29], slow
     - clk_core setup, slow
     - Hold, slow
     - Hold, fast
   * - as routed
     - 253.1
     - +25.1
     - +25.1 (this path)
     - +21.0
     - +6.9
   * - ``_64269_`` to ``INVx2_ASAP7_75t_R``
     - 141.9
     - +84.3
     - +28.1 (``g_entry[1].state[3]`` to ``u_pool.filled[20]``)
     - +21.0
     - +6.9
   * - all seven to x2
     - 141.9
     - +84.3
     - +28.4 (``g_entry[1].state[3]`` to ``g_entry[15].final_tag[4]``)
     - +21.0
     - +6.9

Other sizes of the one inverter gave +98.6 (``INVx3``, R), +105.4 (``INVx4``, R), +107.3 (``INVx2``, L) and +119.8 ps (``INVx3``, L) on the path. Hold from ``grant[4]`` went from 35.0 to 36.0 ps at the fast corner with ``INVx2``, and the worst hold through any of the seven cells stayed at 108.1 ps or more there.

Schedule table
--------------

The table now judges every group at both corners: each sink within 15 ps of its offset, each offset and arrival within 100 ps, and a group, part or corner that gives no figure fails. ``make schedule-table`` ends with ``SCHEDULE TABLE PASS`` or ``SCHEDULE TABLE FAIL`` and its status, and ``make views`` runs it after the views stage, so that a miss fails the target but leaves the views built. On route-23 it fails::

    schedule miss: credit_loop at the slow corner: 355 of 1013 sinks off, worst +42.1 ps
    schedule miss: staging_banks at the fast corner: 10 of 16 sinks off, worst +31.1 ps
    schedule miss: stores at the fast corner: 2 of 2 sinks off, worst +18.8 ps
    schedule miss: fifo_core_side at the fast corner: 3 of 6 sinks off, worst +23.5 ps
    schedule miss: fifo_strip_side at the fast corner: 1 of 6 sinks off, worst -20.7 ps
    schedule miss: credit_loop at the fast corner: 34 of 1013 sinks off, worst +27.9 ps
    SCHEDULE TABLE FAIL: 6 group and corner misses at 15 ps

Every group meets at the slow corner but the credit loop, and the crossbar meets at both. Of the credit loop's misses at the slow corner, 178 come 15.1 to 19.4 ps early (pick 69, grant 7, release pass 19, release counts 8, pool 75) and 177 entry registers come 15.3 to 42.1 ps late on the gated branches. At the fast corner 34 entry registers come 15.1 to 27.9 ps late. The macro misses at the fast corner are those of run release-3. With ``SCHEDULE_TOLERANCE_PS=50`` the same database ends in ``SCHEDULE TABLE PASS: 1299 sinks in 6 groups within 50 ps``. With a copy of the schedule whose command store pattern names ``u_nothing`` (``SCHEDULE_FILE``), the slow session stops with ``SCHEDULE TABLE FAIL: group stores: u_command_store.*.u_nothing/clk matches no pin``, and the target fails.

Not checked
-----------

The pool's offset was not built or timed, and no tree script was changed. The resize was not legalized or routed again, and the ECO was not run with the proposed lines. The shift mode was not timed. The committed views (``views/uasp_schedule.csv`` and ``.txt``), the Integration notes' Skew schedule section and the README still give the 233-register group, and the views' next rebuild will differ from them in the schedule table.
