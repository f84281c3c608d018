.. ===========================================================================
.. r35_rebuild.rst: both levels rebuilt with the flow of commit ffefbb1
.. ===========================================================================

===============================================
R35 Both levels rebuilt with the current flow
===============================================

Run R35 rebuilds both levels from an empty build folder with
``make signoff`` (six threads where a stage sets no count of its own), on
the flow inputs of commit ``ffefbb1``; the commits after it change the
bench, its cases, the documents and signoff/pending, and no input of a
flow stage. The RTL is that of commit ``8aed886``. The build is the one
whose sign-off failures signoff/pending lists for the top (slew, one
hold endpoint, record), made from a clean checkout of ``ffefbb1``; R35
repeats it here so that the project has the sign-off report of its own
build.

The run started at 22:51 UTC. Its progress, stage by stage, is below.

1 Bank
======

The bank's stages up to its global route took 18 minutes (synthesis 2,
floorplan 1.5, global placement 2, placement 1, clock tree 1.5, global
route 11); its route stage was running when this record was last
written.
