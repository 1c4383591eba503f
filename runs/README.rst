Runs
====

One row per run that reached a stage and decided something. ``signoff.csv``
holds the figures of the last sign-off run, written by ``signoff run
signoff/loupe_awb.toml --record``. Figures are at
SS with 5% OCV in ``func`` mode; before the clock tree, clocks are ideal and
hold is only indicative. From the clock tree on, setup is at SS and hold at
FF, both with ``scan_en`` free so that the scan links are timed too. DRC
is the router's own count of markers, except in the sign-off rows, which
give the sign-off command's routing and DRC counts and its worst slacks in
each mode at every corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - K
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - Trial synthesis (``01_trial_k.rst``)
     - 4bf12ce (RTL of 23:05)
     - 2, 3, 4
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 51,132 / 66,519 / 82,435
     - 6,657 / 8,456 / 10,306
   * - Trial placement (``01_trial_k.rst``)
     - 4bf12ce (RTL of 23:05)
     - 3
     - detailed placement
     - -116.6
     - -1028
     - +11.4
     - --
     - --
     - 67,506
     - 9,887 (placed)
   * - Placement, slew repair only (``02_placement.rst``)
     - cf6b642
     - 2
     - detailed placement
     - -77.8
     - -2732.5
     - +11.0
     - --
     - --
     - 49,657
     - 10,647 (with macros)
   * - Placement, setup repair (``02_placement.rst``)
     - 18a97c7
     - 2
     - detailed placement
     - +34.8
     - 0
     - +11.0
     - --
     - --
     - 49,660
     - 10,647 (with macros)
   * - Global route trial (``03_global_route_trial.rst``)
     - 18a97c7
     - 2
     - global route (trial)
     - -122.4
     - -4393
     - --
     - 0
     - --
     - 49,660
     - 10,647 (with macros)
   * - Clock tree, first run (``04_clock_tree.rst``)
     - 2609258
     - 2
     - clock tree
     - +12.5
     - 0
     - +8.0
     - --
     - --
     - 59,613
     - 11,595 (with macros)
   * - Clock tree (``04_clock_tree.rst``)
     - 915192b
     - 2
     - clock tree
     - +12.3
     - 0
     - +2.9
     - --
     - --
     - 53,256
     - 11,187 (with macros)
   * - Global route (``05_global_route.rst``)
     - 915192b
     - 2
     - global route
     - +7.3
     - 0
     - +5.0
     - 0
     - --
     - 53,493
     - 11,218 (with macros)
   * - Detailed route, first run (``06_detailed_route.rst``)
     - b658278
     - 2
     - detailed route, 0 markers; lost in fill
     - --
     - --
     - --
     - 0
     - 0 router markers
     - 53,493
     - --
   * - Global route, M2 and M3 freer (``07_routed_build.rst``)
     - 3634e1b
     - 2
     - global route
     - -4.2
     - -16.6
     - +4.1
     - 0
     - --
     - 53,508
     - 11,219 (with macros)
   * - Detailed route (``07_routed_build.rst``)
     - 3634e1b
     - 2
     - detailed route, 2 h 2 min
     - --
     - --
     - --
     - 0
     - 0 router markers
     - 53,508
     - --
   * - ECO reroute trial (``07_routed_build.rst``)
     - a60a0b6
     - 2
     - ECO; stopped in the router
     - +12.4 before
     - --
     - -14.3 before
     - --
     - 1,552,812 router markers
     - 53,573
     - --
   * - First full sign-off run (``07_routed_build.rst``)
     - a60a0b6
     - 2
     - sign-off, extracted
     - +12.4
     - 0
     - -14.3 func, -88.1 shift
     - --
     - 22,122 routing, 16,119 DRC
     - 53,508
     - 7,612 (cells only)
   * - Second full sign-off run (``07_routed_build.rst``)
     - 861132e
     - 2
     - sign-off, extracted
     - +12.4
     - 0
     - -14.3 func, -88.1 shift
     - --
     - 0 routing, 0 DRC
     - 53,508
     - 7,612 (cells only)
   * - AXI root delay in SLVT, sign-off run (``07_routed_build.rst``)
     - 28f780d
     - 2
     - sign-off, extracted
     - +12.4
     - 0
     - -2.9 func, -46.0 shift
     - --
     - 0 routing, 0 DRC
     - 53,508
     - 7,612 (cells only)
   * - Drop trials on the routed database of 28f780d (``08_closure.rst``)
     - d7a5b4f
     - 2
     - sign-off drop check, four grids
     - --
     - --
     - --
     - --
     - --
     - 53,508
     - --
   * - Closure build, global route (``08_closure.rst``)
     - 31299df (flow)
     - 2
     - global route and shift-mode hold
     - +5.6
     - 0
     - +10.0
     - 0
     - --
     - --
     - 11,163 (with macros)
   * - Closure build, detailed route (``08_closure.rst``)
     - 31299df (flow)
     - 2
     - detailed route, 2 h 50 min
     - --
     - --
     - --
     - 0
     - 0 router markers
     - 52,967
     - --
   * - Closure build, first sign-off run (``08_closure.rst``)
     - 91153e6 (flow)
     - 2
     - sign-off, extracted
     - +10.1
     - 0
     - -2.6 func, -16.2 shift
     - --
     - 0 routing, 0 DRC
     - 52,967
     - 7,557 (cells only)
   * - Closure build, sign-off run after the hold Vt swaps (``08_closure.rst``)
     - 31299df
     - 2
     - sign-off, extracted
     - +10.1
     - 0
     - -0.4 func, -16.2 shift
     - --
     - 0 routing, 0 DRC
     - 52,967
     - 7,557 (cells only)
   * - Rebuild, global route (``09_rebuild.rst``)
     - 412da7c (flow)
     - 2
     - global route, both hold sessions
     - +8.5
     - 0
     - +10.0
     - 0
     - --
     - --
     - 11,202 (with macros)
   * - Rebuild, detailed route (``09_rebuild.rst``)
     - 412da7c (flow)
     - 2
     - detailed route, 1 h 45 min at 12 threads
     - --
     - --
     - --
     - 0
     - 0 router markers
     - --
     - --
   * - Rebuild, sign-off run after one adding ECO round (``09_rebuild.rst``)
     - c7031e8
     - 2
     - sign-off, extracted
     - +6.5
     - 0
     - +0 func, -26.3 shift
     - --
     - 0 routing, 0 DRC
     - 53,338
     - 7,599 (cells only)
   * - Rebuild, sign-off and release runs (``09_rebuild.rst``)
     - 181eb0a
     - 2
     - sign-off, extracted; ``SIGNOFF PASS``, release run ``SIGNOFF PASS``
     - +6.5
     - 0
     - +5.4 func, +7.7 shift
     - --
     - 0 routing, 0 DRC
     - 53,357
     - 7,601 (cells only)
   * - Release 1.1 build from an empty folder (``10_release_1_1.rst``)
     - 4bf60b1
     - 2
     - detailed route, 3 h 57 min at 12 threads; ECO stopped (FLW-0136)
     - +5.8 at global routing
     - --
     - +10.0 at global routing
     - 0
     - 0 router markers (525 from the checker afterwards)
     - 53,268 before the ECO (fillers and taps left out)
     - --
   * - Release 1.1 build, ECO, marker repair, sign-off and release runs (``10_release_1_1.rst``)
     - 572ae65 (ECO of cafd81c)
     - 2
     - sign-off, extracted; ``SIGNOFF PASS``, release run ``SIGNOFF PASS``
     - +6.8
     - 0
     - +5.3 func and shift
     - --
     - 0 routing, 0 DRC
     - 53,311
     - 7,597 (cells only)
   * - Release 1.2 build from an empty folder (``11_release_1_2.rst``)
     - 19bb3ba
     - 2
     - detailed route, 1 h 25 min at 12 threads
     - +8.5 at global routing
     - --
     - +10.0 at global routing
     - 0
     - 0 router markers (562 from the checker afterwards: 9 real)
     - --
     - --
   * - Release 1.2 build, ECO, marker repair, sign-off and release runs (``11_release_1_2.rst``)
     - e45367f
     - 2
     - sign-off, extracted; ``SIGNOFF PASS``, release run ``SIGNOFF PASS``
     - +6.8
     - 0
     - +5.4 func and shift
     - --
     - 0 routing, 0 DRC
     - 53,357
     - 7,601 (cells only)
