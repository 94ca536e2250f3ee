Top clock tree and global route
===============================

Run ``top-route-1``: ``make top-final`` at commit 9734f25 (8 threads), on the
tile's views from ``tile-route-1``.

The top placed and took its clock tree with the same stages as the tile, and
the tree's repair met timing nearly: setup -4.7 ps at SS on one recovery path
(``rst_n`` to the result collector's port flag, through a chain of 14 buffers
across the die), hold +10.0 ps at FF. The SRAMs' clock pins and the tile clock
pins were left to the tree builder, which the plan does not allow; the
balancing of the spine registers to the tile registers is still to be built.

Global routing failed::

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill,
   up to 152% near (307.8, 98.0) um. With 32129 tracks over 115% and 23 gcell
   edges short of free tracks ...
   [ERROR GRT-0232] Routing congestion too high.

The worst point lies at the lower edge of the spine in the fourth column,
beside a bank pair, where the spine's buses meet the banks' pin edges. This is
the case of the design review's finding on routing at the bank columns, and
the run fails it. The overflow fell from 158,000 to about 10,000 tracks over
the passes and then stalled.

Not yet tried: placement that leaves room for routes around the banks (soft
blockages in the bank channels and a lower density in the spine), and a
taller spine. The detailed route, GDS and sign-off of the top have not run.
