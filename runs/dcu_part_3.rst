==========================================
dcu_part run 3: core held by the SRAM stack
==========================================

1. Setup
========

Run 2 sized the core from the SRAM stack plus a 2 um halo at each end,
88.02 um, since the logic alone at 53% needs about 80 um. A halo is only
needed where rows meet the SRAM. Where the stack touches the core's north
and south edges there are no rows to keep away, so run 3 sizes the core
from the stack height alone. The flow, constraints and RTL were those of
run 2.

2. Results
==========

The core became 84.02 x 84.24 um and the die 86.18 x 86.40 um. The two
runs are compared below.

======================  ===========  ===========
Figure (SS, placed)     Run 2        Run 3
======================  ===========  ===========
Core                    88.02 um     84.02 um
Utilization             44.5%        48.7%
Func setup WNS          +23.1 ps     +21.1 ps
Func and capture TNS    0 ps         0 ps
Shift setup WNS         +3895 ps     +3866 ps
Hold WNS, ideal clock   -13.5 ps     -11.7 ps
M2 and M3 usage         24%, 27%     27%, 30%
Global route overflow   0            0
SLVT share, placed      10.4%        10.3%
======================  ===========  ===========

The trial global route reported::

    M2              158157         42980           27.18%             0 /  0 /  0
    M3              206303         62270           30.18%             0 /  0 /  0
    Total           810788        116185           14.33%             0 /  0 /  0

The worst path is still ``drain_block`` to ``drain_busy``. The smaller core
cost 2 ps on it and nothing elsewhere, and congestion stays low, so the
smaller core was kept.

3. Open points
==============

Utilization stays under the planned 53% because the RTL is about half the
planned size. The table depth (``OT_DEPTH``) is the sizing parameter and is
still 64. The abstract for the top was written from this placement, with
ideal clocks, so its clock-to-output figures leave out the tree.
