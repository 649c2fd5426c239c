.. ---------------------------------------------------------------------------
.. history.rst    Order of the layouts and their records
.. ---------------------------------------------------------------------------

=========================
Layouts and their records
=========================

Each layout of the block, in the order it was built, with the record that
describes it. The run table (``runs.csv``) has a row for every run, with its
commit and main figures.

1. The first pass to GDS (route_first.rst).
2. The gather band (gather_band.rst, route_second.rst).
3. The netlist that keeps every register (route_third.rst; sign-off run
   signoff_h: setup -194.4 ps, hold -10.0 ps, 1,240 slew misses).
4. Seeded parse lanes, the centred core reset synchronizer, measured wire RC
   and scan columns (back_fourth.rst, lane_placement.rst, rc_estimate.rst),
   and its per-corner ECO (signoff_fourth.rst; sign-off run signoff_k: setup
   -16.0 ps, slew and port-buffer misses).
5. The release 1.0 layout: the same placement and tree with scan_out port
   buffers and split scan-enable nets from the global-route repair on
   (signoff_fifth.rst), its full sign-off with the clean-checkout build
   (signoff_sixth.rst), and ``make signoff`` from a clean checkout with the
   release run (release_one.rst). Release 1.0 is commit 2685a5c.
6. Clock tree trials against the budget of specification section 11.2.1
   (clock_budget.rst).
7. The layout of eco_192r, with clock gates cloned by region (gate_cloning.rst),
   its ``make signoff`` with a copied build folder (signoff_cloned.rst), and
   its build from an empty folder (empty_build.rst).
8. The design with the repairs of the TAP update edge, the BIST status
   crossing and jumbograms, and the derated macro checks and timed
   ``scan_en``, laid out to GDS and hand-off views (run eco_192t), with
   sign-off's timing and electrical checks on its final database (run
   slack_t) and ``make signoff`` not yet run (repair_layout.rst).
9. The same design with the tree stage and ECO mended for the regression of
   its clock tree (tree_repair.rst): the tree of run back_192v, laid out to
   GDS and hand-off views with the flow of 44bfac2 (runs route_192v and
   eco_192v; five pins over the slew limit and the FF insertion 1.5 ps over
   the figure listed before).
10. The same tree with a second slew repair at global route and a setup
    keep of 6 ps for the ECO's clock moves (tree_repair.rst), built from an
    empty folder to GDS and hand-off views (runs groute_192w, route_192w and
    eco_192w), and its ``make signoff`` (signoff_repaired.rst; run signoff_w):
    the present layout.

Other records: first synthesis (synth_first.rst), placement trials
(place_first.rst to place_third.rst), global-route trials (groute_first.rst,
groute_trial.rst, clock_groute.rst), the ECO recipe (eco_recipe.rst), the
activity of the flow's IR estimate (ir_activity.rst) and ``signoff.csv``, the
main figures that ``signoff run --record`` writes.
