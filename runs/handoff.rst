===============================================
Run handoff-1: hand-off views of both levels
===============================================

Run handoff-1 built the hand-off views of the partition and the top with
``make handoff HANDOFF_RUN=handoff-1`` on the layout of run route-2, from a
clean tree of the hand-off work before it joined the main line (its
``MANIFEST.txt`` named that commit), in 4.9 minutes. Run release-1 built
the views again from a clean checkout of the release commit and matched
the top's sign-off slack in all six mode and corner runs within 0.1 ps
(``release_1.rst``). The load
check compares the top's views with ``signoff run signoff/lsf_top.toml
--only slack`` on the same build, which passed (69 of 69 items, setup
+0.500 ns, hold +0.089 ns).

1 Views
=======

Every view comes from the final database or DEF of its level. The table
below gives what each file holds and where it comes from.

==================================  =================================================
File                                Contents
==================================  =================================================
``LEVEL.gds``                       final GDS of the level, the top merged with the
                                    partitions, banks and tables
``LEVEL.lef``                       abstract: pins by layer, obstructions, supply
                                    pins, antenna figures on every signal pin
``LEVEL_CORNER.lib``                timing model at slow, typ and fast, from the
                                    routed database and its parasitics
``LEVEL.v``, ``LEVEL.pg.v``         netlist without and with supply pins, the second
                                    with fill and decap cells
``LEVEL_CORNER.spef``               parasitics at sign-off's three extraction corners
``LEVEL.MODE.CORNER.sdc``           stand-alone constraints of func, shift and mbist
``MANIFEST.txt``                    commit, tree state, run, antenna coverage and
                                    the hash of every file
==================================  =================================================

The partition's LEF and Liberty are the views that the top was built and
signed off on, copied as they stand. The top's Liberty is written one corner
a session, from the functional constraints without drivers and the top's own
parasitics at that corner. Both abstracts give antenna figures on every
signal pin (212 of 212 in the partition, 195 of 195 at the top). No script
that adds antenna values to the top's abstract is in the tree yet, so the
top's figures are those that the abstract writer takes from the top's own
wires and gates.

Sign-off extracts once with the kit's rules and the technology LEF's cut
resistances, and scales capacitance by 1.12 at the slow corner and 0.88 at
the fast one. The hand-off parasitics are extracted the same way, and the
top's typical file equals sign-off's line for line but for its date.

2 Constraints
=============

The constraints source sign-off's helper, which picks for each clock the
register nearest its mean arrival and counts the port budgets from it. The
hand-off files are written from a timing session after that choice, so they
hold every budget as a number with ``-reference_pin`` naming the register,
read no other file, and list that register's early and late arrival in a
comment. The choice is made at each corner alone, as sign-off makes it,
because a port's slack depends on how much of the tree its own register
shares with the reference register. The drivers name no library, so that
each file reads at its corner.

Two other forms were tried and dropped. Delays counted from the ideal edge
(budget plus the reference arrival) lose the credit for the shared clock
path, and read the setup slack at ``tdo`` 38 ps low at the fast corner and
91 ps low in shift at the slow one. One file a mode with all corners loaded
picks one register for every corner, and read ``tdo`` 37 ps low in shift.

3 Load check
============

``make check-handoff`` reads the top's netlist, LEF, Liberty, SPEF and
constraints in a fresh timing session for each mode at slow and fast,
checks that every driver is annotated and that the LEF and Liberty give
exactly the netlist's 195 ports, and compares the worst slack with
sign-off's. The table below gives the result.

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup (ns)      Sign-off        Hold (ns)       Sign-off
======  ======  ==============  ==============  ==============  ==============
func    slow    +0.4995         +0.4995         +0.3327         +0.3327
func    fast    +1.8827         +1.8827         +0.0885         +0.0885
shift   slow    +1.4367         +1.4367         +0.3327         +0.3327
shift   fast    +1.8827         +1.8827         +0.0886         +0.0886
mbist   slow    +0.4995         +0.4995         +0.3327         +0.3327
mbist   fast    +1.8827         +1.8827         +0.0885         +0.0885
======  ======  ==============  ==============  ==============  ==============

Every figure agrees within 0.1 ps, against the check's bound of 10 ps. The
router's own timer, on the same views, read the setup slack at ``tdo``
15.4 ps low at the fast corner and 37.0 ps low in shift at the slow one,
with the other figures within 0.5 ps. It counts the clock path shared with
the reference register otherwise than sign-off, so the check runs in
OpenROAD's timer (``tools/README.rst``, section 5).

``make check-handoff-spoiled`` must see the comparison fail twice, and did:

.. code-block:: text

   func   slow     0.3995    0.4995  -0.1000    0.3327    0.3327  +0.0000  FAIL: setup differs by -0.1000
   shift  fast       none    1.8827        -      none    0.0886        -  FAIL: no record
   check-handoff-spoiled: both spoiled inputs failed as they must

4 Flat timing
=============

The banks' BIST enable by mode and the 4.70 ns spine budget now come from
the partition's constraints of the mode, read by the flat timing script,
which fails when it finds no spine budget (seen on a copy without it). The
rebuilt ``make flat-timing`` gave the same table and the same reports, byte
for byte: +0.508 ns setup at slow and +0.097 ns hold at fast in func.

5 Not run or open
=================

* The views were not read by any tool outside this machine's, and the
  partition's views were not timed against the partition's sign-off.
* The SDC checks (``--only sdc,exceptions,constrained``) were not rerun,
  since no constraint file changed.
* ``make handoff`` once reran the top's flow from synthesis, with no input
  changed that the run could show. The results equalled the build before
  it bit for bit (DEF, GDS, netlist and database), so the sign-off figures
  above still hold for them.
* The partition's views were written with the kit's cell Liberty and the
  flow's parasitics, while sign-off and the top's hand-off model use the
  platform's cell Liberty and sign-off's extraction.
