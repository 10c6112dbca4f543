=====================
Zapala-SRP releases
=====================

Each release is a commit of this repository. A release is rebuilt from its
own commit alone: clone the repository, check out the commit and run the
command of the table below in an empty build folder. The project's limits
are the only file that the sign-off compares with the specification's
copy, so a rebuild needs nothing else.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 38 30

   * - Release
     - Commit
     - Run
     - What it is
     - Rebuild
   * - 2.0
     - c1f3901
     - r35
     - New base layers: release 1.1's function in the RTL, spare cells for
       metal-only changes, clock insertion within 3.5 ns of the pad
     - ``make signoff``, then ``make handoff`` and ``make release``
   * - 1.1
     - c7bd975
     - r27
     - ECO on release 1.0's final database: every memory keeps its contents
       through test mode
     - ``make eco-flow`` for the layout, ``make signoff`` for both releases'
       sign-off and own checks
   * - 1.0
     - e6982a3
     - r19
     - The first full chip
     - ``make signoff``

Release 1.0
===========

Release 1.0 blocks the SRAMs only while ``scan_en`` is high, so a capture
edge can write any word of any macro. Its run of record is r19. Rebuilt
from the same commit on this machine (r20), it repeated r19 through
placement and differed from the clock tree on, because the clock tree stage
then sorted lists of database and timer handles by their text, which is
their address. From r21 the stage sorts by name, and release 1.0 rebuilt
from later commits gave setup +0.362 ns and hold +0.044 ns (r21 to r27)
where r19 gave +0.247 ns and +0.049 ns.

Release 1.1
===========

Release 1.1 keeps every SRAM idle while ``test_mode`` is high and refuses a
host request to a mask, signature or log address in test mode. It was made
as an ECO on release 1.0's final database, with every cell of release 1.0
kept in place and size. Its RTL and bench change was a patch applied to a
copy of release 1.0's sources, and its layout change a plan of edits read
from release 1.0's database and the patched netlist: 20 inputs of the
macro enable logic moved to a ``test_mode`` tree of their own, the host
register cones copied in, 118 dead gates removed, and only the changed
nets routed again with every other wire held. The run record r27 gives the
details and figures. The ECO scripts, the patch and the ECO's sign-off
configuration are kept in ``releases/1.1/`` with the paths that they have
at c7bd975, where they run. They are not part of release 2.0's build or
CI.

Release 1.1 was not signed off. Its sign-off ended SIGNOFF OPEN on the
routing check's ``top_layer`` item alone, the same tool row as release
1.0's.

Release 2.0
===========

Release 2.0 is a new set of base layers. ``rtl/`` equals release 1.1's
patched RTL file for file but for the shift step's delay cell, now the
smallest kit delay cell (``make release-sources``, which needs the clone's
history), and the bench is release 1.1's with one more check in its
capture phase. Outline, pinout, pad ring, macro placement, power grid
and clocking are release 1.0's. The layout adds spare cells for metal-only
changes (specification, section Spare cells), the capture constraints
hold the idle macros' clocks at 0, the ``test_mode`` tree is repaired for
slew and load, and the global-route stage measures every clock net's
route guides against the detour bound and stops before detailed routing if
one is over it. The clock tree keeps every group within 3.5 ns of the
``clk_core`` pad in every mode (specification, section Clock tree). Its
run of record is r35 (SIGNOFF OPEN, `top_layer` tool row only).

Repeatability
=============

A rebuild from the same commit at the same thread count repeats a run
exactly. Each stage's database checksum is in
``build/checks/checksums.txt`` (``make checksums``, part of ``make
signoff``), and each run record gives them. A GDS is hashed with its
library and structure dates blanked.

* Every database of release 1.0 from synthesis to the final GDS was the
  same byte for byte in r21, r23 and r24 at eight threads, with r23 run
  under another heap layout
  (``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=8192``). The clock tree
  database was also the same at four threads.
* The placement database can differ between two runs by one register's
  orientation (N against FN, in r18 against r19 and r20 against r21). The
  clock tree stage's legalization removes it. The cause lies inside the
  placer, not in the flow's scripts.
* Release 1.1's ECO repeated byte for byte when run again at eight threads
  on copies of the same release 1.0 databases (r25, r26, r27), under
  another heap layout (r27, down to the GDS) and at six threads (r27, the
  ECO and final databases).

A run on another machine of the same kind was not tried after the clock
tree stage was changed to sort by name. The record check's bars (2%) hold
such a run to the run of record.
