.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

=========
Run table
=========

Each run is named by its work folder under ``build/``. Timing is setup at SS
on ``core_clk`` with placement parasitics, from the project's own timing
script on the run's last timed database: ideal clocks for the placement runs,
and the built tree for ``route_run1``, ``runB`` and ``runC`` (hold at FF, in
ps, from the same session). For ``runD`` and ``runE`` they are the flow's
own report after the tree stage's repair, also with placement parasitics;
the same holds for ``runF`` and ``runG``.
Overflow is from global routing, and DRC is the detailed router's count
after its first pass. Area is the standard-cell area from the run's report.

============= ====================== ======== ======== ===== ======== ====== =============== ========= ====== =========================================
Run           Stage reached          WNS (ps) TNS (ps) Hold  Overflow DRC    Cell area (um2) Hold bufs Cells  Decided
============= ====================== ======== ======== ===== ======== ====== =============== ========= ====== =========================================
size_96       synthesis              --       --       --    --       --     7,565           --        --     ``HEADER_COLUMNS`` = 96 (sizing)
size_128      synthesis              --       --       --    --       --     8,985           --        --     (sizing)
flow_dev/real detailed placement     -367.7   -70,821  --    --       --     8,719           --        --     admission count off the ports
place_run1    detailed placement     -140.5   -429     --    --       --     8,714           --        --     fab_rst_n exception; lane groups
place_run3    global placement       -256.5   -42,589  --    --       --     --              --        --     FIFO chain restored; late settle
place_run4    detailed placement     -35.8    -1,199   --    --       --     8,746           --        --     within the placement target
route_run1    detailed route, pass 1 -43.8    -2,870   -38.3 0        56,018 --              12,806    --     scan port buffers; hold limit; router via
runA          clock tree (trials)    --       --       --    --       --     --              --        --     port register moves by clock gate
runB          clock tree, setup      -155.2   -4,515   --    --       --     --              --        --     leading-run mask split in lane groups
runC          final, full sign-off   +3.7     0        -8.6  0        43,824 9,657           10,838    69,689 stacks, table read, gates, chains (runD)
runD          final, full sign-off   +0.7     0        +2.3  0        37,547 9,218           3,552     63,170 chain ends, slew margins, hold margin
runE          final, full sign-off   +2.2     0        -0.9  0        37,820 9,445           7,039     66,730 release 1.0, from a clean checkout
runF          final, full sign-off   +6.4     0        +1.8  0        37,741 9,477           6,630     66,674 clock sink buffers, threshold-swap ECO
runG          final, full sign-off   +6.4     0        +1.8  0        37,835 9,479           6,653     66,697 stack end-caps; SIGNOFF PASS, clean build
runH          final, full sign-off   +3.3     0        +1.9  0        37,832 9,303           3,709     --     port leaf buffers, ECO route; FAIL, 2 holds
runI          post-route route       +3.3     0        +1.9  0        37,832 --              --        --     8 threads, equal to runH; stopped
runJ          final, sign-off        +6.0     0        +1.1  0        37,777 9,332           3,863     63,995 trial from runH: tree, rounds; SIGNOFF PASS
runK          final, full sign-off   +6.0     0        +1.1  0        37,777 9,332           3,863     63,995 release 1.1, 12 threads; --release PASS
runL          post-route, 4 rounds   +6.0     0        +1.1  0        37,751 --              4,011     --     release 1.1, 8 threads; FLW-0950, stopped
runM          post-route, round 1    +10.3    0        -0.5  0        37,777 --              5,344     --     trial eb4ca30, 12 thr; margins from all endpoints dropped
runN          post-route, round 1    --       --       --    0        37,777 --              --        --     trial eb4ca30, 8 thr; stopped with runM
runO          final, full sign-off   +14.1    0        +7.0  0        37,777 9,575           8,021     68,153 trial c6be3c9, 12 thr; FAIL on recorded area; PASS with --record
runP          post-route, round 2    +7.0     0        -1.6  0        37,777 --              7,667     --     trial c6be3c9, 8 thr; stopped in round 2, no verdict
runQ          final stage, stopped   +13.8    0        +2.1  0        37,751 --              7,945     --     release 1.1 try, b931fda, 8 thr; post-route met in 1 round; FLW-0956
runR          post-route, round 2    +7.0     0        -1.6  0        37,777 --              7,667     --     release 1.1 try, b931fda, 7 thr; equal to runO; stopped by hand
runQfx        final, full sign-off   +13.8    0        +2.1  0        37,751 9,570           7,945     68,077 final stage of f15116c on runQ; FAIL on recorded area only
runS          final, full sign-off   +13.8    0        +2.1  0        37,751 9,570           7,945     68,077 release 1.1, f15116c, 8 thr; --record PASS; --release PASS
runT          final, full sign-off   +13.8    0        +2.1  0        37,751 9,570           7,945     68,077 release 1.1, f15116c, 7 thr; same layout; PASS on runS's record
runU          global route           +1.9     --       +5.0  --       --     --              1,650     --     tree-stage RVT recovery trial, 9f6fe4c, 6 thr; first route stopped
incC          post-route on runS     +12.0    --       +2.6  --       0      --              3,705     --     incremental route, hold to 2 + 2 ps, 342 delay cells, 1 round
runX          final, full sign-off   +2.1     0        +4.0  0        36,577 9,325           2,476     63,214 release 1.2 try, 7641441, 8 thr; 3 rounds; FAIL: port skew 47.6 ps at SS
runY          final                  +2.1     0        +4.0  0        36,577 --              2,476     63,214 release 1.2 try, 7641441, 7 thr; same layout as runX; no sign-off
runYfx        final stage on runY    +2.1     0        +4.0  --       --     --              2,476     63,214 0e8a202's final stage on runY's post-route db; clocks, slack, electrical PASS
runZ          final, full sign-off   +2.1     0        +4.0  0        36,577 9,325           2,476     63,214 release 1.2, 6866f99, 8 thr; 3 rounds; --record PASS; --release PASS
runW          final, full sign-off   +2.1     0        +4.0  0        36,577 9,325           2,476     63,214 release 1.2, 6866f99, 7 thr; same layout as runZ; PASS on runZ's record
============= ====================== ======== ======== ===== ======== ====== =============== ========= ====== =========================================

Hold buffers count the hold buffers and delay cells of the run's last
database, and cells count its standard cells without fill, decap, taps and
SRAMs.

The records of the runs that decided something are in this folder:
the sizing record (first synthesis and width), the admission timing record
(port paths into the admission count), the grid record (static drop on
the placed design), the clock tree record (tree trials on the placed design)
the record of ``route_run1`` (clock tree, global routing and the
detailed router's crash) and the record of ``runA``, ``runB`` and ``runC``
(port registers, the leading-run mask, the tree, routing and sign-off),
the closure record of ``runD`` (causes found in ``runC``, the fixes by
class, the run and its sign-off), the record of ``runE`` (causes found
in ``runD``, its fixes, and the run from a clean checkout that is release
1.0), the record of ``runF`` (causes found in ``runE``, clock sink
buffers and the threshold-swap stage, and its sign-off), the record of
``runG`` (the cause of the last DRC markers, end-capped stack cuts, and the
run from a clean checkout that signs off), and the record of ``runH`` and
``runI`` (leaf buffers for port registers in the tree stage, the post-route
repair as an ECO, and the incremental route that did not converge), and
the record of the trial ``runJ`` (leaf buffers on every clock net, the
clock rules on M1 to M3, the post-route stage in rounds with routes from
the guides), and the record of release 1.1 (``runK`` and ``runL``, two
clean builds of one commit at 12 and 8 threads, the release verdict, the
own checks and three DRC draws), and the record of the post-route trials
``runM`` to ``runP`` (margins sized to a route's movement, delay cells on a
short path's branch, per-corner timing on the committed SDC, and the
incremental route's stop traced); the record of release 1.1 also holds
the later attempts ``runQ`` and ``runR`` (b931fda), the final stage's fix
tried as ``runQfx``, and ``runS`` and ``runT`` (f15116c), the two clean
builds on which release 1.1 is signed off; and the record of release 1.2 (hold
cells by class, the incremental route, threshold recovery toward RVT, the
pair ``runX`` and ``runY`` that failed on one port register, the fix tried
as ``runYfx``, and ``runZ`` and ``runW`` (6866f99), the two clean builds on
which release 1.2 is signed off).
