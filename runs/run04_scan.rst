2.3 Scan stitching
------------------

The scan stage stitched the placed database of run 3 into 16 chains. Flops were grouped by clock domain, traced
from each clock pin back through the clock gates to the clock port, and the die was cut into 4 by 4 regions of
equal flop count, each walked in the shortest of eight serpentine orders. The ``reg_clk`` and ``tck`` flops travel
as one group, so one chain carries both domains behind its ``core_clk`` flops. The stage's report gave these lines.

.. code-block:: text

   1      scan_in[1]   scan_out[1]       735        2  core_clk 609, reg_clk 88, tck 38
   scan flops                                    11757
   chain length, shortest to longest        734 to 735
   lockup latches                                    2
   synchronizer first stages                         6
   scan links, pin to pin (um)                 25667.3
   net HPWL added (um)                         10932.2

The chains differ by at most one flop, and the two lockup latches sit at the two changes of clock in chain 1. No
chain ends on a synchronizer's first stage. The shift simulation through all 16 chains passed on a netlist written
from an earlier placed database of the same RTL, and failed as it must on a copy with one flop bypassed and on a
chain file with two elements swapped. It has not yet run on the final netlist, and the chains have not yet been
timed after a clock tree.
