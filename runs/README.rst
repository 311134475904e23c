.. ------------------------------------------------------------------
.. README.rst   Table of implementation runs
.. ------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty, from the flow's own report at the stage reached. Area is the
standard-cell area without the banks.

============================  ==========  ========  ================  ============  ======  ========  ===========  ==========
Run                           Stage       Commit    WNS (ns)          TNS (ns)      Hold    Overflow  DRC markers  Area (mm2)
============================  ==========  ========  ================  ============  ======  ========  ===========  ==========
2026-12-23 first place        placement   949be00   clk_bf -0.77      clk_h -2051   --      --        --           2.73
                                                    clk_h -2.50
                                                    clk_cfg -2.20
2026-12-23 second place       placement   2d24acc   clk_bf -5.06      --            --      --        --           2.41
                                                    clk_h +0.95
                                                    clk_s +0.26
                                                    clk_cfg -4.05
2026-12-23 third place        placement   85cd554   clk_bf -4.52      --            --      --        --           --
                                                    clk_h +1.61
                                                    clk_s +0.61
                                                    clk_cfg -4.17
2026-12-24 first clock tree   global      5904a42   clk_bf -5.07      clk_bf -4307  -0.29   0         --           2.53
                              route                 clk_h -0.75       clk_h -6.3
                                                    clk_s -0.81       clk_s -9.7
                                                    clk_cfg -5.44
2026-12-24 fourth place       placement   112ba70   clk_bf -0.93      clk_bf -126   --      --        --           2.16
                                                    clk_h -0.70       clk_h -12.2
                                                    clk_s 0.00
                                                    clk_cfg 0.00
2026-12-24 first full pass    detailed    81a9880   -3.31 (worst,     -490.6 (all)  -0.26   0         0            2.23
                              route,                at clk_bf)
                              sign-off
2026-12-24 fifth place        placement   89cf04a   clk_bf 0.00       0             --      --        --           2.25
                                                    clk_h 0.00
                                                    clk_s 0.00
                                                    clk_cfg 0.00
2026-12-24 second full pass   global      d59a70a   clk_bf -0.009     -0.009        0.00    0         0            2.29
                              route,                clk_h 0.00
                              detailed              clk_s 0.00
                              route                 clk_cfg 0.00
2026-12-24 second full pass   ECO,        c84e625   -0.032 (worst,    -0.056 (all)  -0.13   0         0            2.45
                              sign-off              at clk_bf)
2026-12-25 mend stage         mend,       9ad38b3   +0.094 (worst)    0             +0.05   0         0            2.46
                              sign-off
2026-12-25 trim stage         trim,       8ad9319   +0.134 (worst)    0             +0.05   0         0            2.47
                              sign-off
2026-12-25 trim rounds        trim,       a2cd208   +0.105 (worst)    0             +0.05   0         0            2.47
                              sign-off
2026-12-25 fill and rebuild   fill,       500486c   +0.105 (worst)    0             +0.05   0         0            2.47
                              sign-off
2026-12-26 fill timing        fill,       c8f9899   +0.105 (worst)    0             +0.05   0         0            2.47
                              sign-off              +0.108 (with
                                                    fill)
2026-12-26 clock pull         pull,       5b17c55   +0.105 (worst)    0             +0.05   0         0            2.47
                              sign-off              +0.108 (with
                                                    fill)
2026-12-26 closure            pull,       1d196e4   +0.070 (flow,     0             +0.036  0         0            2.46
                              sign-off              slow alone)
                              stopped               +0.032 (with
                                                    fill)
2026-12-27 reset rebuild      ECO         87c43a8   -0.275 (clk_h,    -0.677        -0.046  0         0            --
                                                    extracted)
2026-12-27 reset rebuild      pull,       f88e0d4   +0.221 (worst)    0             +0.028  0         0            2.48
                              sign-off              +0.138 (with
                                                    fill)
2026-12-27 register port ECO  ECO,        59e344a   +0.221 (worst)    0             +0.030  0         0            2.48
                              sign-off              +0.138 (with
                                                    fill)
2026-12-28 trunk on Metal4    ECO,        b296969   +0.221 (worst)    0             +0.032  0         0            2.48
                              sign-off              +0.115 (with
                                                    fill)
2026-12-29 clean build        mend        9122855   +0.057 (flow)     0             +0.025  0         0            --
2026-12-29 clean build        pull,       9122855   +0.105 (worst)    0             +0.032  0         0            2.49
                              sign-off              +0.068 (with
                                                    fill)
============================  ==========  ========  ================  ============  ======  ========  ===========  ==========

Hold is the worst of the slow and fast corners, and is not measured before
the clock tree. DRC markers are the router's own after its last iteration.
The first full pass's slack is sign-off's on the extracted database, for all
endpoints of the func mode; its area is the standard cells without the
banks, tie cells or fill, as is the second full pass's, whose slack is the
flow's own on global-route parasitics (RTL of the fifth placement) and
whose DRC markers are those of its detailed routing; its ECO row is
sign-off's on the extracted final database, as the first full pass's,
and its area is the final design area less the banks, antenna diodes and
tie cells included. The mend and trim stages' rows are sign-off's in the
same way; the trim rounds run is the first whose whole sign-off ended
``SIGNOFF PASS``. The fill and rebuild run judges the same database with
the filled GDS, so its slack and area are the trim rounds run's. So does
the fill timing run, made from a clean checkout, with the guarded fill;
its second slack figure is setup with the fill in the extraction as
grounded metal. The clock pull run adds a stage after the trim stage and
rebuilds from there in the same clone; it is the first run in which
``make signoff`` passes as a whole, the project's own scripts included. The closure run is the first full build of the corrected RTL
(ab23c2f). Its sign-off was stopped after the electrical check had
failed on slew at slow, so its slack and hold are the flow's own at slow
alone on the trim stage's extraction, and its second slack figure is the
own fill_timing script's; the rebuild from its pull stage follows. The reset rebuild is the first full build of the RTL of 4a25342. Its
ECO row gives the flow's own figures on the extracted wires after that
stage, with hold at fast; its sign-off row is that of the whole sign-off
on the pull stage's fourth start, which passed, with hold in the shift
mode at fast. The register port ECO puts the RTL of fa8af25 into the
reset rebuild's pull database by eco/cfg_port.tcl; its row is the whole
sign-off of its final database, with hold in the shift mode at fast. The
trunk on Metal4 run routes the ``clk_bf`` trunk of that database on
Metal4 by eco/trunk.tcl and fills it with the changed fill guard; its
row is likewise the whole sign-off of its final database.
The clean build runs every stage from synthesis in a clean clone of
9122855, as a plain ``make signoff`` does; its first row is the mend
stage's own figures with both corners loaded, hold at fast, and its
second the whole sign-off of its final database with the sign-off lists
of b4595be, hold in the shift mode at fast.
