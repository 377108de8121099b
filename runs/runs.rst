======================
Masterton-PFE run log
======================

The table lists every run that reached a stage of the flow. Timing is at the
SS corner with 5% derate, 10% on the macros and 30 ps setup uncertainty. Up
to run 004 it is with ideal clocks and placement parasitics, and hold is at
the FF corner before the clock tree. Run 005 is the first routed run: its
timing is from the whole sign-off run, with propagated clocks and extracted
parasitics, and its overflow is that of global route. Run 006 repeats the
routing of run 005 with a setup margin at global route. Run 007 is the
clock-gating version through `make signoff` from a clean clone. Run 008 is
the same RTL in the frozen outline, with the designed clock tree, the grid
change and the repair stage on the routed database, through `make signoff`
from a clean clone. Run 010 adds repeaters on long tree nets, leaf clones
for clock-pin slew and repeated data rounds, through `make signoff` from a
clean clone; its machine was shut down during its sign-off run, so its row
gives the flow's own figures after the repair stage. Run 011, the run of
release 1.0, repeats it from a clean clone of the next commit, with the
same flow figures, through the whole sign-off. Run 012, the run of release
1.0.1, repeats run 011's final database bit for bit and adds the standalone
SDC views and their check. Run 013 is the release 1.1 RTL's synthesis and
outline, and run 014 its release run. Run 015 developed release 1.2's spare
stage on a copy of run 014's build, and run 016 is release 1.2's first
release run (SIGNOFF PASS; stopped during the idle-power check after it).
Runs 015 to 018 insert the spares into release 1.1's routed layout. Run
019 places them ahead of legalization and implements the block again, in
a development build. Run 020 is release 1.3's release run: the repaired
RTL and constraints from synthesis, with the spare stage. Run 021 runs the
head's repair stage, with its hold buffer round, on run 020's routed
database; its figures are the repair stage's own. Run 022 is release
1.3's release run of commit b791c0e, with that repair stage, and run 023
runs the next commit's repair stage, with its skew round, on run 022's
routed database (the repair stage's own figures). Run 020's TNS is the
repair stage's own figure; the sign-off run reports no TNS, and its cell
area is that of the synthesis report less the 17 macros.

====== ======================== ============= ============ ========== ========= ========== ========== ============
Run    RTL                      Stage         WNS (ps)     TNS (ns)   Hold (ps) Overflow   DRC        Cell area
====== ======================== ============= ============ ========== ========= ========== ========== ============
001    8 banks, first netlist   synthesis     --           --         --        --         --         24,188 um2
001    4 banks                  synthesis     --           --         --        --         --         15,711 um2
002    4 banks, smaller pipes   placement     -515.6       -2,730.1   -16.4     --         --         14,507 um2
002b   run 002 fixes            placement and -276.6       -559.9     -13.2     --         --         14,507 um2
                                setup repair
003    as 002b, macro pairs     placement and -218.5       -373.5     -9.3      --         --         14,507 um2
                                setup repair
004    registered spine paths   placement and -151.7       -2.6       -9.6      --         --         14,764 um2
                                setup repair
005    registered completion    routed, GDS,  -42.4        -0.45      +3.7      0          0          14,732 um2
       answers, early macro     whole
       read, scan stitched      sign-off
006    as 005                   routed with   -2.0         -0.002     +4.5      0          0          14,732 um2
                                45 ps margin,
                                whole
                                sign-off
007    45 clock gates, expiry   make signoff  -7.3         -0.007     +4.9      0          0          14,715 um2
       reads registered per     from a clean
       group                    clone, whole
                                sign-off
008    as 007; frozen outline,  make signoff  -4.6         -0.008     +5.0      0          0          14,715 um2
       designed clock tree,     from a clean
       grid halo, repair stage  clone, whole
                                sign-off
010    as 008; tree repeaters,  make signoff  +8.9 (flow)   0          +4.9      0          --         14,715 um2
       leaf clones, repeated    from a clean                            (flow)
       data rounds              clone; sign-
                                off cut off
011    as 010                   make signoff  +2.5         0          +4.9      0          0          14,715 um2
                                from a clean
                                clone, whole
                                sign-off:
                                SIGNOFF PASS
012    as 011; standalone SDC   make signoff  +2.5         0          +4.9      0          0          14,715 um2
       views and their check    from a clean
                                clone, whole
                                sign-off:
                                SIGNOFF PASS
013    release 1.1: one-link    synthesis     --           --         --        --         --         12,720 um2
       queue entries, three     and floorplan
       entries, one result
014    as 013; outline derived  make signoff  +1.1         0          +7.1      0          0          12,720 um2
       again, repair stage      from a clean
       with sign-off's          clone, whole
       reference pin            sign-off:
                                SIGNOFF PASS
015    release 1.2 spare stage  spare stage   +1.084       0          +7.123    --         --         12,720 um2
       on run 014's database,   and GDS on a
       35 islands, 1,037 cells  copy of run
       (section 8)              014's build,
                                partial
                                sign-off
016    release 1.2, first       make signoff  +1.084       0          +7.123    --         0          12,720 um2
       release run              from a clean
                                clone, whole
                                sign-off:
                                SIGNOFF PASS
017    release 1.2, make        make signoff  +1.084       0          +7.123    --         0          12,720 um2
       signoff to its end in    in run 016's
       run 016's clone          clone: SIGNOFF
                                PASS, exit 2
                                (check_spares)
018    release 1.2, metal-only  metal-only    +1.012       0          +7.094    --         0          12,720 um2
       trial, 140 nets of 35    stage and its
       islands                  sign-off run
019    release 1.2, spares      make signoff  -27.5        -0.043     +5.109    0          0          12,720 um2
       placed ahead of          in a
       legalization, 39         development
       islands, 1,209 cells     build: FAIL
                                (setup at SS)
020    release 1.3, repaired    make signoff  -42.1        -0.169     +5.652    0          0          12,671 um2
       RTL and constraints,     from a clean
       spares placed ahead of   clone: FAIL
       legalization, 41         (setup at SS,
       islands, 1,271 cells     rebuilt)
021    release 1.3, run 020's   repair stage  -34.8        -0.036     +5.7      --         --         12,671 um2
       routed database, hold    on run 020's
       buffer round             routed
                                database
022    release 1.3, repair      make signoff  -34.8        -0.036     +5.755    0          0          12,671 um2
       stage with the hold      from a clean
       buffer round             clone: OPEN
                                (setup at SS)
023    release 1.3, run 022's   repair stage  -19.2        -0.019     +5.8      --         --         12,671 um2
       routed database, skew    on run 022's
       round                    routed
                                database
====== ======================== ============= ============ ========== ========= ========== ========== ============

The cell area is the standard-cell area after synthesis, without the macros.
Run 015's setup and hold figures are the spare stage's own timing, setup
at SS and hold at FF, and those of runs 016 to 019 the sign-off run's
(setup at SS, hold at FF); no DRC deck and no global route ran on
run 015.
`signoff.csv` holds the main figures of run 022 (release 1.3, rows `pfe`),
which its `--record` wrote in place of run 020's, which wrote them in place of run 014's (release 1.1; commit
515fcdd holds them), those of run 016 (release 1.2's ECO insertion, rows
`pfe_spare`, which run 017's `--record` wrote again unchanged) and those
of run 018 (the metal-only trial, rows `pfe_metal_trial`); run 012 passed
the record check against run 011's. `make signoff SIGNOFF_FLAGS=--record`
writes the rows `pfe` and `make metal-trial SIGNOFF_FLAGS=--record` the
trial's. Run 019's `--record` rows were not kept, since it is not a
release run.
Records of the runs that decided something are in this folder
(`001_sizing.rst`, `002_first_placement.rst`, `003_pipeline_macro_pairs.rst`,
`004_registered_spine_paths.rst`, `005_first_full_pass.rst`,
`006_global_route_margin.rst`, `007_clock_gating.rst`, `007_views.rst`,
`008_closure.rst`, `008_views.rst`, `011_release.rst`, which also records
run 010, `012_release_1.0.1.rst`, `013_area_recovery.rst`,
`014_release_1.1.rst`, `015_spare_stage.rst`, `016_release_1.2.rst`,
`017_release_1.2.rst`, `018_metal_trial.rst`, `019_release_1.2.rst`, `020_release_1.3.rst`, `021_repair_trials.rst`, `022_release_1.3.rst`,
`023_skew_round.rst`).
`007_views.rst` records the hand-off views made from run 007's final
database, with no flow stage run, so it has no row in the table.
