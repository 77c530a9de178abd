make signoff, sixth run: the same flow from an empty build folder (in progress)
===============================================================================

``make signoff`` on a fresh clone of commit ce6affd, with ``build`` linked to
an empty folder on a machine of 15 cores (Xeon at 2.0 GHz) and 47 GB,
started at 2026-12-30 19:48:31 UTC. The flow's inputs are those of commit
7f4f8e3 (runs 29 to 31): the commits after it change run records, documents,
``signoff/pending`` and a probe script outside the build. The build folder
of run 31 was not kept, so this run starts from nothing. This record holds
what the run had done when the commit that adds it was made; the whole run
takes about 14 hours on this machine, more than the session that started
it.

Partition
---------

Stage times so far (s): synthesis 32, floorplan 12, power grid 54, global
placement 115, resize 33, placement 14; the clock tree was running at this
record.

Two of the reports that run by hand outside the build, as they stand at
commit ce6affd, read a copy of this run's partition ``3_place.odb`` (two
threads, beside the flow)::

    scripts/placement_density.tcl: densest 10 um bin 0.59 of cell area
      (20, 40) um, 1,766 pins; no hold buffers yet
    scripts/rail_straps.tcl: rails with a stretch over 12.0 um: 0, cells on them: 0

Top
---

Not started at this record.

Not run yet
-----------

Everything after the partition's clock tree: its routes, ECO, fill and GDS,
its sign-off run and reports, the whole top flow, the top's sign-off run and
every own check.
