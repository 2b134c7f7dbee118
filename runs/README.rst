Runs
====

Each row is a run that decided something. Timing is setup at the slow
corner with placement parasitics and ideal clocks, hold likewise, and
overflow is global routing after five rip-up rounds, unless the notes
below say otherwise. The DRC column counts the detailed router's own
violations, except in the sign-off row, where it counts the errors of
the kit's DRC deck. The first two placements ran
in the estimate's outline of 2,070 by 1,380 um, and place_grown_outline in
the outline of 2,177.28 by 1,451.52 um.

==========================  ==========  ========  ========  =========  ========  =====  ===============
Run                         Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Cell area (um2)
==========================  ==========  ========  ========  =========  ========  =====  ===============
first_synthesis, 2 engines  synthesis   -         -         -          -         -      740,404
first_synthesis, 1 engine   synthesis   -         -         -          -         -      533,040
pdn_channels                power grid  -         -         -          -         -      -
place_two_engines           placement   -0.379    -3.442    -0.503     21,269    -      910,081
place_one_engine            placement   -0.089    -0.330    -0.488     8,748     -      681,472
place_grown_outline         placement   -0.048    -0.086    -0.473     11,540    n/a    907,637
place_ci_6b3b5af            placement   -0.260    -2.635    -0.501     10,949    n/a    908,550
place_output_gate           placement   -0.014    -0.300    -0.513     10,626    n/a    899,757
check_floorplan_bad_input   check       -         -         -          -         -      -
cts_sram_advance            clock tree  +0.144    0.000     -0.064     -         -      975,157
grt_first_route             global rt.  -0.269    -4.073    -0.088     13,750    -      975,157
bank_floorplan (9 trials)   placement   -         -         -          1,764 *   -      -
halves_tree_route, place    placement   -0.147    -1.511    -0.513     1,459     -      907,677
halves_tree_route, route    global rt.  -2.413    -35.575   -0.640     3,931 **  -      n/a
halves_tree_route, 10 rds   global rt.  -1.552    -12.508   -0.524     1,719     -      n/a
halves_tree_route, adj. 0   global rt.  -2.036    -12.697   -0.349     810       -      n/a
pair_columns_route, 10 rds  global rt.  -1.466    -12.053   -0.115     35        -      n/a
pair_columns, Metal1 20     global rt.  -0.709    -0.820    +0.041     0         -      n/a
pair_columns_route, grt     global rt.  -0.272    -0.395    -0.022     0         -      n/a
scan_lock_crossing          bench       -         -         -          -         -      -
freeze_place, 4586b66       placement   -1.531    -3.030    -0.538     794       -      906,233
freeze_place, 4586b66       global rt.  -1.657    -24.795   -0.486     86        -      n/a
channel_b_trials, 67.56 um  global rt.  -1.100    -5.164    -1.120     15        -      n/a
channel_b_trials, 75.12 um  global rt.  -         -         -          0         -      n/a
channel_b_trials, 0885bb8   placement   -0.462    -         -0.461     -         -      926,834
channel_b_trials, 00544c9   global rt.  +0.001    0.000     +0.046     2         -      n/a
skew_map                    clock tree  -         -         -          -         -      -
first_route                 detail rt.  -         -         -          -         1,904  -
grt_full_route, b5422f7     global rt.  -1.545    -20.591   -0.159     1         -      n/a
grt_full_route, 67a4936     global rt.  -1.182    -9.722    -0.190     3         -      n/a
grt_full_route, 3e3b8d7     global rt.  -0.074    -0.106    -0.256     0         -      n/a
frozen_route, 43711e8       detail rt.  -         -         -          -         1,691  -
base_route, b8b8ead         global rt.  -0.111    -0.133    -0.209     0         -      n/a
base_route, b8b8ead         detail rt.  -         -         -          -         5,478  -
base_signoff, ECO d2fcd7a   ECO         -         -         -          -         602    -
base_signoff, 06e26fb       sign-off    -0.647    -8.449    +0.065     -         81     1,005,372
clock_balance_trial         clock tree  -         -         -          -         -      -
lock_fix_signoff, 6e785cf   global rt.  -0.389    -0.389    -0.237     0         -      n/a
lock_fix_signoff, 6e785cf   detail rt.  -         -         -          -         4,170  -
lock_fix_signoff, ECO       ECO         -0.369    -0.8      -          -         156    -
lock_fix_signoff, d1cb7a3   sign-off    -0.185    -0.404    +0.037     -         20     999,143
port_paths, 0000af3         placement   -0.570    -1.683    -0.505     1,001     -      921,098
port_paths, 0000af3         global rt.  -0.820    -11.222   -0.246     0         -      n/a
port_paths, 0000af3         detail rt.  -         -         -          -         4,766  -
port_paths, ECO 9fa4c87     ECO         +0.004    0.000     +0.050     -         138    -
port_paths, 9fa4c87         sign-off    -6.162    -279.4    +0.067     -         4      1,032,564
eco_rows, port buffers      ECO         -8.072    -294.3    +0.068     -         285    -
eco_rows, ECO c850072       ECO         -2.028    -101.2    +0.061     -         48     -
eco_rows, c850072           sign-off    -1.849    -78.62    +0.076     -         0      1,032,517
channel_blockage_trial      placement   -0.898    -1.419    -0.506     648       -      920,507
channel_blockage_trial      global rt.  +0.009    0.000     +0.007     0         -      n/a
channel_blockage_trial      final grt   -0.005    -0.005    -0.060     0         -      n/a
clock_regions_trial, RC     global rt.  -0.063    -0.063    -0.019     0         -      n/a
clock_regions_trial, tree   clock tree  -         -         -          -         -      -
clock_regions_trial, tree3  global rt.  -7.895    -248.936  +0.025     96        -      n/a
fitted_rc, 8e00316          final grt   -1.072    -1.959    -0.221     0         -      n/a
fitted_rc, 8e00316          detail rt.  -         -         -          -         3,857  -
fitted_rc, ECO 8e00316      ECO         -1.351    -1.670    +0.002     -         170    -
fitted_rc, 8e00316          sign-off    -1.221    -1.359    +0.017     -         25     1,018,360
eco_route, 40f4613          ECO route   -         -         -          -         0      -
eco_route, 40f4613          sign-off    -1.221    -1.359    +0.017     -         0      1,018,360
clock_trunk_trial           clock tree  -         -         -          -         -      -
clock_trunk_trial, trial 6  global rt.  +0.027    0.000     +0.052     0         -      n/a
clock_trunk_flow, f9565e5   global rt.  +0.027    0.000     +0.052     0         -      n/a
clock_trunk_flow, M1 0.3    final grt   +0.060    0.000     +0.048     27        -      n/a
clock_trunk_flow, M1 0.0    final grt   +0.070    0.000     +0.053     0         -      n/a
clock_trunk_flow, a9e15f6   detail rt.  -0.469    -1.026    -0.016     -         4,027  -
clock_trunk_flow, ECO       ECO         -0.439    -0.492    +0.044     -         152    -
address_channel_trial       final grt   -0.635    -1.111    +0.050     0         -      n/a
trunk_signoff, 6dc4d1b      ECO route   -         -         -          -         0      -
trunk_signoff, 6dc4d1b      sign-off    -0.314    -0.314    +0.074     -         0      1,018,820
trim_eco, wide-cell trial   trim ECO    -0.331    -0.331    -0.208     -         0      -
trim_eco, bf7a377           trim ECO    -0.538    -0.601    +0.049     -         0      -
trim_eco, bf7a377           sign-off    -0.407    -0.407    +0.080     -         0      1,019,550
trim_eco, limits trial      trim ECO    +0.040    0.000     +0.018     -         0      -
trim_eco, b6531c0           trim ECO    +0.040    0.000     +0.049     -         0      -
trim_eco, b6531c0           sign-off    +0.108    0.000     +0.081     -         0      1,020,320
trim_eco, room trial        trim ECO    -0.557    -0.611    +0.048     -         0      -
trim_eco, 1ee0d80           trim ECO    +0.092    0.000     +0.047     -         0      -
trim_eco, 0eb5252           sign-off    +0.156    0.000     +0.083     -         0      1,020,300
pin_fields, 50a69d5         placement   -0.36     -         -0.39      -         -      -
pin_fields, 50a69d5         global rt.  +0.009    0.000     +0.050     0         -      n/a
pin_fields, 50a69d5         final grt   +0.006    0.000     +0.050     0         -      n/a
pin_fields, 50a69d5         detail rt.  -         -         -          -         569    -
trim_kept_cells, b6ed9c2    trim ECO    +0.060    0.000     +0.051     -         0      -
trim_kept_cells, 424bb24    trim ECO    +0.039    0.000     +0.051     -         0      -
trim_kept_cells, 424bb24    sign-off    +0.148    0.000     +0.066     -         0      1,021,980
final_layout, 1329310       placement   -0.732    -30.640   -0.429     -         -      950,597
final_layout, 1329310       final grt   -0.050    -         +0.024     0         -      n/a
final_signoff, b6ed9c2      detail rt.  -         -         -          -         46553  -
fault_injection, 939b0e3    bench       -         -         -          -         -      -
reset_crossing, 649b9b7     final grt   -0.118    -0.129    +0.028     0         -      n/a
reset_crossing, final       final grt   +0.013    0.000     +0.019     0         -      n/a
reset_crossing, 2b5865a     detail rt.  -0.846    -8.254    +0.000     -         0      -
reset_crossing, 2b5865a     ECO route   -0.780    -5.571    +0.036     -         0      -
reset_crossing, tree fix    final grt   +0.002    0.000     +0.049     0         -      n/a
reset_crossing, tree fix    detail rt.  -0.441    -2.414    -0.008     -         3040   -
reset_crossing, tree fix    ECO route   -0.434    -1.233    +0.039     -         0      -
reset_crossing, tree fix    trim ECO    +0.039    0.000     +0.039     -         0      -
reset_crossing, eab72fb     sign-off    +0.077    0.000     +0.072     -         0      1,004,918
final_east, f80756a         final grt   -0.034    -0.195    +0.049     0         -      n/a
final_rtl_checks, 649b9b7   bench       -         -         -          -         -      -
reset_crossing, fc9bd14 b   final grt   +0.019    0.000     +0.006     0         -      n/a
reset_crossing, fc9bd14 b   detail rt.  -0.622    -0.622    -0.001     -         2909   -
reset_crossing, fc9bd14 f   final grt   -0.379    -0.379    +0.040     0         -      n/a
reset_crossing, 2b800c3 f   detail rt.  -0.343    -9.578    +0.004     -         3656   -
==========================  ==========  ========  ========  =========  ========  =====  ===============

Clock tree and global route rows have propagated clocks and both corners
loaded. The row of bank_floorplan gives the best of its trials (*), and
the global route of halves_tree_route ran 30 rounds (**). The rows of
pair_columns_route and freeze_place ran ten or twenty rounds, as named,
and their global-route WNS, TNS and hold are after the stage's repairs
where the route fitted. Their last two rows ran on commit cdcfce7; the
detailed route (first_route) was stopped during its sixth iteration with
1,904 violations. The 75.12 um trials stopped in the incremental route
after hold repair, before the stage's slack report; the row of commit
00544c9 has slack from placement, since no route was left after repair;
the rows of grt_full_route have slack on the stage's last full route. Their WNS and TNS are setup at the slow corner, and their hold is
the worse of the two corners (the fast one in every such row).

The tree3 row of clock_regions_trial is the tree by region with its
antenna repair allowed to congest, after the stage's repairs, on its last
full route. The rows of fitted_rc (fitted_rc_signoff.rst) follow the
rows of eco_rows: the final global route after its repairs, the router's
count after its antenna repair, and the ECO's own extraction. The row of
clock_trunk_trial records skew only (0.170 ns at slow and 0.121 ns at fast
on a fresh global route), and its global route row is the flow's stage on
that tree with its antenna repair allowed to congest.

The rows of clock_trunk_flow (clock_trunk_flow.rst) are the flow's own
stages on the trunk tree, with hold the worse of the two corners. The
final global route rows differ in the Metal1 reserve alone, and the stage
of commit a9e15f6 reserves none. The detailed route row has the ECO's own
extraction of the route, before the ECO, and the router's count after its
antenna repair. The address_channel_trial row is the trial with a partial
blockage over the address channel, at the old reserve.

The trim ECO rows of trim_eco (trim_eco.rst) have the stage's own
extraction after its route, with sign-off's capacitance scaling, and hold
the worse of the two corners. Their routed register spread at slow was
0.899 ns in the wide-cell trial, 0.139 ns on commit bf7a377 and 0.228 ns
in the limits trial and 0.099 ns on commit b6531c0, and sign-off's clock
check read 0.099 ns on commit b6531c0, 0.139 ns on commit bf7a377 and
0.242 ns on commit 6dc4d1b.

The rows of pin_fields (pin_fields.rst) run the RTL of commit 50a69d5 with
the pin-field buffers of commit df1b3dd and the tree stage of commit
52ba131. Their placement row has ideal clocks and the slow corner alone,
from a probe of the placed database, their global route rows are the
stages' own reports, and their detailed route row counts the router's
violations after its main passes, since the stage stopped in its antenna
repair (DPL-0011).

The row of clock_balance_trial records skew only (0.660 ns to 0.301 ns
at slow), from the tree stage's own report. The tree row of
clock_regions_trial records skew only too (1.485 ns to 0.621 ns at slow,
on a fresh global route), and its RC row has the fitted layer
capacitances.

The ECO row of lock_fix_signoff gives the ECO's own setup at slow after
its repair, on the route's extraction with sign-off's capacitance scaling.
The ECO row of port_paths gives the resizer's last estimate, in which the
nets that the ECO changed are estimated from placement (runs/port_paths_signoff.rst).
The sign-off row of lock_fix_signoff leaves out the output port
``cfg_ready``, which misses by 0.356 ns. The ECO rows of eco_rows give the
stage's own extraction of its route, with sign-off's capacitance scaling;
the first of them buffered the ports in the ECO (runs/eco_rows.rst).

The trim_kept_cells rows give the trim ECO's own extraction of its route
and the sign-off of its layout; the base's sign-off of commit b6ed9c2,
whose figures were not recorded, failed electrical on two nets
(runs/trim_kept_cells.rst). The final_signoff detail route row gives the
violations after the router's second pass, in a route that had not ended
(runs/final_signoff.rst). The reset_crossing rows are the base and the
final revision on the RTL of commit 649b9b7, run on commit 2b5865a: final
global routes, the base's route and ECO route with their own extraction,
the base's final global route after the clock tree fix, and that run's
ECO route, trim ECO and sign-off; the final_east row is the final
revision's final global route with the east column's partial blockage
(runs/reset_crossing.rst). The fc9bd14 rows are the rebuild of both
revisions (b, the base; f, the final revision) from the committed files
on a new machine: final global routes, and the base's route with its own
extraction, each equal to its earlier build. The 2b800c3 row is the
final revision's route stage of the third build, on the next new
machine, with its own extraction; it equals that revision's route of
the rebuild of commit fc9bd14.

The sign-off rows have extracted parasitics at each corner alone, as
sign-off times them; its hold is the worst over every corner and mode.

Synthesis areas leave out the synthesis buffers, which the floorplan
removes. Placement areas hold every cell after placement: scan flops, tie
cells and repair buffers.

base_final.png shows the routed base of commit 06e26fb,
lock_fix_final.png the routed design of commit d1cb7a3, and
port_paths_final.png that of commit 9fa4c87, eco_rows_final.png that
of commit c850072, fitted_rc_final.png that of commit 8e00316, and
eco_route_final.png that of commit 40f4613 (eco_route_signoff.rst) and
trim_eco_final.png that of commit b6531c0 (trim_eco.rst), and
base_units.png the base of commit eab72fb on the reset-crossing RTL
(reset_crossing.rst), and base_request_reset.png the base of commit
986a532 on the request-reset RTL (reset_crossing.rst), and
final_request_reset.png the final revision of commit 87a9dcf on that RTL
(reset_crossing.rst), all written by
flow/picture.py from the final DEF. The pictures place_two_engines.png, place_one_engine.png and
place_grown_outline.png are written by flow/picture.py from each run's DEF.
They show the cell outlines, the SRAMs and the pins, and the hatched
keep-out in the south-west corner. cts_sram_advance.png is written by
flow/clock_picture.py and shows each register's clock arrival at the slow
corner.

signoff.csv is written by the sign-off command itself, from ``make signoff
SIGNOFF_ARGS=--record`` (commit b6531c0), with the exceptions check's
figures renewed by ``signoff run signoff/brume.toml -D flow=build/flow
--only exceptions --record`` on commit eab72fb, and its record check
compares later runs with it.
