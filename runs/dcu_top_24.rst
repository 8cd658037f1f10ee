================================================================
dcu_top run 24: derated partition views, judged at global route
================================================================

1. Run
======

Run 24 builds the top from synthesis to the hold passes after global route
with the flow of commit ``1652a44``: the partition views of the release
layout (run dcu_part_13) written again with their derate margins (commit
``cbcf6ca``), the reach test on placed delay chains and up to three delay
cells a hold pin (commit ``c18d033``). It ran on 12 threads and was not
routed, because the detailed route alone takes about 76 minutes.

The view's arcs at the pin of run dcu_top_22's setup miss, at SS::

    drain_block[9] setup, rise and fall at 0 ps   273.4 and 269.1 ps  (release view)
    drain_block[9] setup, rise and fall at 0 ps   305.7 and 301.2 ps  (run 24)
    drain_block[9] hold, rise and fall at 0 ps    -70.2 and -81.7 ps  (release view)
    drain_block[9] hold, rise and fall at 0 ps    -45.8 and -56.7 ps  (run 24)

2. Results
==========

Synthesis gave 34,560 cells. Global route had no overflow. The figures on
placement estimates are compared below with the same stages of run
dcu_top_22.

==================================  ====================  ====================
Figure                              run dcu_top_22        run dcu_top_24
==================================  ====================  ====================
Placement, setup (ideal clocks)     +28.8 ps              +51.7 ps
Tree, top registers at SS           674.4 / 697.7 /       644.8 / 680.8 /
                                    760.6 ps              738.7 ps
Tree, skew at SS                    86.1 ps               93.9 ps
Registers rebuffered after chains   none                  4
Ports pass after the tree, short    659 pins              0 pins
Setup at SS after the tree          +12.8 ps              -48.1 ps
Setup at SS after global route      +20.8 ps              +5.1 ps
Hold after global route, worst      +3.0 ps at FF         +11.9 ps at FF
Hold buffers                        2,999, 3.72%          3,609, 4.59%
==================================  ====================  ====================

After global route the worst setup endpoint at SS is a completion level
register of crossbar slice 0 (+5.1 ps), and the first partition pin is
``u_part7/drain_block[12]`` at +21.1 ps. The derated views thus show the
paths into the partitions at their flat cost, and the repair after global
route recovered them from -48.1 ps. On run dcu_top_22 the same kind of path
lost 26 ps from these estimates to the routed layout (+20.8 to -5.4 ps), so
run 24 would likely still miss setup once routed unless the repair after
global route keeps a larger margin on such paths.

3. Not run
==========

Detailed route, sign-off and the flat checks were not run. The tree's late
tail (section 5 of run record ``release_1_0``) is not addressed by these
changes; its skew on estimates rose from 86.1 to 93.9 ps with the new
placement.
