Run 14: repeatable runs
=======================

Runs 12 and 13 were two clean clones of one commit, made with one command
each (``08_port_hold_and_release.rst``), and their detailed routers' first
passes read 29,707 and 30,121 markers. A release from a clean checkout
can pass sign-off's ``rebuilt`` check only if a fresh run gives the
committed views again, so the difference was traced to its cause before
the next run.

Where the runs part
-------------------

The two routers' logs are equal, times aside, up to track assignment, the
router's first step after pin access::

    run 12: [INFO DRT-0186] Done with 46435 vertical wires in 9 frboxes and 90030 horizontal wires in 6 frboxes.
    run 13: [INFO DRT-0186] Done with 46443 vertical wires in 9 frboxes and 90032 horizontal wires in 6 frboxes.

Each database from the floorplan on was dumped with a short OpenROAD
script: every instance in database order (name, cell, position,
orientation, status), every net in database order with its connections
in order, and each net's routing guides in order. Run by run:

- The synthesis and floorplan databases are byte-equal (runs 12 and 14),
  and so are runs 12 and 13's placement databases.
- After the tree stage (``4_1_cts.odb``) the same instances hold the same
  cells at the same positions, but 33 hold buffers (``hold8707`` to
  ``hold8739``, made by the stage's hold repair) sit in other database
  slots, 32 nets likewise, and the supply nets list their connections in
  another order. The DEF, which lists by name, is equal.
- After global route the guides, taken as sets, are equal; the order of
  the nets, and of the guides within the buffers' nets, is not.

Track assignment from each global-route database, run to its end and
stopped (12 threads, as the flow's router):

=============================================== ========================
Global-route database                           Track assignment wires
=============================================== ========================
run 12, twice                                   46,435 / 90,030 both
run 12, supply connections reconnected by name  46,435 / 90,030
run 13, supply connections reconnected by name  46,443 / 90,032
=============================================== ========================

So the router repeats itself on one database, the supply order does not
matter, and the difference is the order of the objects, which the router
follows. The tree stage was then run alone (ORFS ``do-cts``, 8 threads) on
run 12's placement, in folders beside each other:

========================================== ===================================================
Runs of the tree stage                     ``4_1_cts.odb``
========================================== ===================================================
two folders of one path length             differ: 15 hold buffers and one other cell in other slots
the same, address randomization off        byte-equal
the same, and a 300-character variable     byte-equal to the one before
added to the environment
a folder with a longer path, off           differs: 33 hold buffers in other slots
========================================== ===================================================

The hold repair frees and reuses database slots in an order that follows
memory addresses. With randomization on, the addresses change from run to
run; with it off they are fixed for a given path length, since the paths
that the flow reads and writes are kept on the heap.

The mend
--------

Commit ad0ba3e runs every flow stage under ``setarch --addr-no-randomize``
(the Makefile's ``FIXED_ADDRESSES``). A run then repeats exactly in a
checkout at the same path, or one of the same length, with the same
command line. A checkout at a path of another length still gives a layout
that differs in detail. The thread counts are already fixed (8 for the
stages, 12 for the router), and ``CPUS`` only pins them.

Run 14
------

A clean clone of commit ad0ba3e at ``/work/run14`` with an empty
``build/`` (a link to an empty folder), ``make release RUN='run 14'
CPUS=0-14``, one command. Its synthesis and floorplan databases are
byte-equal to run 12's.
