Top eleventh pass
=================

Run p11 r1 lays the top of the current RTL out on the views of slice p9 r4
(``pass9_slice.rst``), the first signed-off slice with the drain mend, with
``make FLOW_CORES=10 flow-top-final`` at 2c87555. A first start on the
views of p9 r4's first database was stopped in the tree stage, since the
abstract of the delivered database differs from it by the router's patches
on M5 and the top is floorplanned with that abstract.

The tree stage balanced the port registers in five rounds to 799.0 ps with
a largest miss of 35.1 ps (FLW-1015). Global routing ended with 44 of
overflow (M6 32 horizontal, M7 12 vertical), so the repair after it was
skipped, as in p10 r1 (48)::

   M6            11253755       1329394           11.81%             1 /  0 / 32
   M7            12816271        647961            5.06%             0 /  6 / 12
   Total         47760804       4788996           10.03%             1 /  6 / 44

Detailed routing was at 80% of its first iteration after 45 minutes, beside
the slice's sign-off and the A1 slice's ECO, when the run was stopped. It
has no routed result and no sign-off, so the top's last finished layout
stays p10 r1 (``pass10_top.rst``).
