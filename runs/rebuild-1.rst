rebuild-1: two builds from empty build folders against route-23
================================================================

Release 1.2 names route-23's database, and runs release-2 and release-3 judged a copy of route-23's build folder, so no run had shown that the flow repeats. A build of db220a5 (stage inputs equal to a60a110 and 1a9c1c3) on another machine of this kind, from an empty build folder on 6 threads, did not reproduce route-23: before the ECO its worst setup was -10.9 ps and its worst hold -11.3 ps, bank pairs 4 and 5 and both emulator FIFOs' core-side clocks came 36 to 42 ps late, and after the ECO sign-off failed hold at the fast corner by 2.2 ps (``u_staging_buffer.g_bank[6].u_bank.enable`` to the ``u_low`` macro's ``ce_in``) with setup at +10.7 ps on 9,062.2 µm² of cells.

This run cloned db220a5 twice on this machine, into two checkouts of different paths (b1 and b2) with empty build folders, and ran ``make gds THREADS=6`` in both at once. Route-23 had been built the same way at a60a110 in a third path. The stage fingerprints (``scripts/fingerprint.tcl``: cell count and area, checksums of the placements, supply wires and signal wires from each stage's DEF) were taken of all three folders afterwards, since db220a5 does not write them.

Result
------

Every stage of b1 equals route-23's, from the synthesized netlist to the final database, and the final netlist (d63fb9fe...) is the same file. The two GDS files differ only in the dates of their library and structure headers; with those set to 2000-01-01 (``scripts/gds_fixed_date.py``) both read e10426f7496699548d631997c152a31d6e8ba65534500c8cd2b0bf089ca13311. B2 equalled both through detailed routing, and its ECO extraction gave route-23's figures exactly (setup +4.713 ps, hold -15.471 ps), after which b2 was stopped and its folder used for the ECO rounds below. ``make compare-builds`` output for route-23 against b1::

    SAME     FINGERPRINT 1_synth cells 55579 area 21030.3 placement 92aad07aa379df33 supply e3b0c44298fc1c14 wires 12fd440391fc551f
    SAME     FINGERPRINT 4_place cells 63233 area 22098.2 placement f483e65a47bb0d53 supply 24f765038a5d0867 wires e3021d952d98b4a2
    SAME     FINGERPRINT 5_1_cts_tree cells 64469 area 22441.9 placement d5a1e1c73499aa62 supply 24f765038a5d0867 wires 556826f04f5cc262
    SAME     FINGERPRINT 6_groute cells 69213 area 22825.8 placement f8b7c9ac57534938 supply 24f765038a5d0867 wires 9fcb8efd2dd4d80a
    SAME     FINGERPRINT 7_1_droute cells 69213 area 22825.8 placement f8b7c9ac57534938 supply 24f765038a5d0867 wires 945e974ebb5129b7
    SAME     FINGERPRINT 7_route cells 70388 area 22911.4 placement 3e99dcd8a6a0357b supply c469cd29ba44b9c9 wires fdf78200fbdc439a
    SAME     e10426f7496699548d631997c152a31d6e8ba65534500c8cd2b0bf089ca13311

(Lines shortened; the full output, thirteen stages, is in runs/rebuild-1-compare.txt.) Against b2 after its ECO rounds below, the same comparison fails as it must, at the ECO and with the final stage missing::

    SAME     FINGERPRINT 7_1_droute cells 69213 area 22825.8 placement f8b7c9ac57534938 ...
    DIFFERS  7_2_eco
      b1: FINGERPRINT 7_2_eco cells 70388 area 22911.4 placement ad8b8ec7f9615df9 ...
      b2: FINGERPRINT 7_2_eco cells 70388 area 22911.8 placement 431317fe4e2922b7 ...
    DIFFERS  7_route
    MISSING  final/uasp: no fingerprint b2/final/uasp.odb.fingerprint

 The stage logs' own timing lines (placement, tree, repair, shift hold and global route) and the detailed router's violation counts per iteration are also the same in all three builds. B1 took 87 minutes to the GDS (detailed route 2,117 s, ECO 1,402 s).

Cause
-----

On this machine the flow repeats exactly at 6 threads, whatever the checkout's path, so no project file depends on order, time, host name or file names in a way that reaches a result. The build on the other machine departed before the ECO, at a stage that its figures do not name, since db220a5 wrote no fingerprints. This machine is an AMD EPYC with AVX2 and FMA and without AVX-512. The remaining causes lie outside the project's files: the tools' floating-point results can follow the processor (library functions chosen at run time by instruction set), and the placer, router and timer accumulate such differences. This is listed as a tool that does not repeat across hosts, with the evidence above; it could not be narrowed further without a second host.

Changes
-------

- Every stage writes its fingerprint beside its database and into its log, with the host's processor, its instruction sets and the thread count, and ``make compare-builds OTHER=...`` names the first stage at which two builds differ. The stage hash includes the thread count.
- The GDS dates are fixed, so the GDS checksum can be matched by a rebuild.
- The ECO runs in rounds (``flow/eco_rounds.sh``): after each round, sign-off extracts and times the result, and another round starts from it until every setup and hold slack in both modes and at every corner holds 3 ps, for at most three rounds. A build that departs from route-23 as the other machine's did therefore gets further hold repair on sign-off's own extraction.
- The ECO sizes x1 drivers on setup paths within 50 ps whose output slew exceeds 150 ps to x2 of the same threshold voltage (run credit-loop-1).

ECO rounds on b2
----------------

``flow/eco_rounds.sh`` ran at 4eae2c4 on b2's detailed route (route-23's). Round 1 sized eight x1 drivers, took seven delay buffers out ahead of late macro taps, added 1,182 hold buffers on 849 endpoints, and its result passed at the margin, so no second round ran:

.. list-table:: Sign-off's slack on its extraction, slow and fast corners, both modes
   :header-rows: 1

   * - Database
     - Setup (ps)
     - Hold (ps)
   * - route-23 (one ECO round, no sizing)
     - +25.1
     - +6.9
   * - b2, round 1 with sizing
     - +28.5
     - +6.8

The worst setup path is now ``u_stream_scheduler.g_entry[1].u_entry.state[3]`` to ``g_entry[15].u_entry.final_tag[4]`` (+28.5 ps). The credit loop's ``grant[4]`` to ``u_pool.busy[29]``, the worst path of route-23, is no longer among the worst five.

Not checked
-----------

No second host was available, so the cause on the other machine is not located, and the rounds have not been seen to close a build that departs. Fingerprints of b1 and route-23 were taken by reading each database alone, so their slack fields read "untimed"; a build from 901fdab on writes them in each stage's session with that stage's timing. The fresh machine's own fingerprints do not exist, so the first stage at which it departed cannot be named; its figures match none of this run's from the ECO's extraction on.
