ECO routing and run 18
======================

Run 17's sign-off read func setup -5.469 ns on single-load nets of 328 to
456 fF, although its ECO's functional round had read -0.828 ns on the
extraction of its input and -0.152 ns after its repair. Run 18 finds the
cause in that round's routing and repeats the ECO on run 17's routed
database with the routing changed.

Cause
-----

The same nets were measured in run 17's routed database (``5_route.odb``),
in the shift round's output that the functional round starts from, and in
the final database:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Routed length (um)
     - Routed database
     - Shift round
     - Final database
   * - ``_36394_`` (``_76233_`` a21oi_1 to ``_76237_``, 326 um apart)
     - 600.6
     - 600.2
     - 2,242.1
   * - ``_02004_`` (``_52687_`` xor2_1 to ``partial_low[17]``, 391 um apart)
     - 402.1
     - 399.9
     - 1,833.4

The cells did not move. The functional round unwired every net and routed
the block again, first globally afresh and then in detail, and the fresh
global route laid these nets with detours. A fresh global route of the shift
round's database with every wire removed, in a scratch session, ended with
no overflow after its extra iterations but estimated ``_02004_`` at 261 fF
against 36 fF from the guides kept in the database, and setup at -8.631 ns.
Giving that route ``-critical_nets_percentage 10`` changed nothing. The
extraction of the shift round's database read -0.828 ns over 15 endpoints
(TNS -5.0 ns).

The route stage's global route had cleared its overflow, while the ECO's
fresh routes left some: run 17's functional round wrote 25 overflowing
GCells, 21 of them between x 700 and 800 um and y 800 and 900 um, and run
18's second try 527, for example ``capacity:12 usage:13`` at (626, 878) um
among nets of ``u_regs.g_table``. Both lie at the weight table and the
west end of the interpolator's bank 0 products. Of the 146 cells that the
two hold rounds added, 10 stand between x 580 and 820 um and y 680 and
1,000 um, about three times the block's average density of new cells. The
rip-up that clears overflow there is what lengthens
nets that pass nearby, critical ones among them.

Routing only the changed nets
-----------------------------

The first change (commits 30c9d2a to 6fd0a8d) kept the wires of every net
that no round had changed and routed the rest in detail around them. Run 18
was started for it from a copy of run 17's build folder through
``5_route.odb``, with the checkout's files dated before that build so that
``make signoff`` began at the ECO. Every stage before the ECO is unchanged
since run 17's commit, and run 16 showed that the flow repeats byte for byte
at eight threads. The capture and shift rounds gave databases with the same
md5 as run 17's.

- With 3,973 nets to route, the router's first pass reported DRT-1010
  (``Unsupported non-orthogonal wire``) on 28 kept wires at the pins of bank
  2 and symbol pair 0, for example ``(24.74, 129.99) to (24.96, 130.62)`` on
  Metal3 of ``net20913``. A scan of every wire in the shift round's database
  found no non-orthogonal segment, so the router makes the step itself where
  a kept wire meets a macro pin. Run 09 had stopped in the same way. The
  round was stopped.
- With every net at a macro pin or a port routed again as well (5,720 nets)
  and a fresh global route for the guides, the first pass ended with 552,050
  violations, mostly Metal3 shorts (232,670) and Metal2 minimum areas
  (112,675).
- Without the fresh global route, so that only the changed nets got new
  guides, the first pass had again reached 154,036 violations by 30% of the
  die, and the round was stopped.

The functional round now unwires every net, as before, but keeps the guides
in the database (commit 07a051d). Only the nets that the three rounds
changed get new guides from the incremental global route, and every other
net is laid in detail along the guides of the route stage. Note that from
commit ebd2010 on the round also reads the flow constraints' tighter
``scan_en`` budget (see the trials below), so its repair resized 36 cells
where run 17's resized 29.

This fourth try routed 53,448 nets, and its detailed route did not settle.
The first passes went as run 17's did, and then the count stayed high:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Detailed route
     - Violations after each pass
   * - Run 17's route stage (fresh guides)
     - 19,752, 7,310, 6,351, 841, 263, 221, 65, 16, 6, 6, 0
   * - Run 17's ECO (fresh global route)
     - 20,505, 7,780, 6,742, 1,294, 546, 166, 56, 45, 45, 0
   * - Run 18's fourth try (database guides)
     - 24,348, 9,084, 8,232, 2,032, 1,354, 1,089, 1,034, 854, 767, 762, 754

After the ninth pass 611 of the 767 were Metal4 shorts. Where they lie has
not been read yet. One candidate is the hold rounds' incremental global
routes, which ended with congestion (GRT-0115 in both rounds) and gave
their nets guides through the overflowing places. The try was stopped
after its thirteenth pass (745) to make room for the fifth.

Fresh route with more of each layer
-----------------------------------

The overflow that the ECO's fresh global route clears lies where the route
stage's global route was already full, so the same scratch route of the
shift round's database (every wire removed) was repeated with smaller layer
adjustments, that is with more of each layer given to the router:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Adjustments Metal2 / Metal3 / Metal4 / Metal5
     - 0.50 / 0.25 / 0.10 / 0.10 (route stage)
     - 0.45 / 0.20 / 0.10 / 0.10
     - 0.40 / 0.15 / 0.05 / 0.05
   * - Overflow after the extra iterations
     - 0
     - 0
     - 0
   * - Wire length (um)
     - 4,842,806
     - 4,799,952
     - 4,702,017
   * - ``_02004_`` wire capacitance
     - 261.2 fF
     - 35.9 fF
     - 42.5 fF
   * - Setup on the global routes, WNS / TNS (ns)
     - -8.631 / -
     - -3.090 / -40.54
     - -0.507 / -15.55

The functional round now routes every net globally afresh with the last
set (commit 38d33b7), and then in detail as in run 17. Run 18's fifth try
ran it on run 17's shift-round database (CPUs 0 to 7), and run 19's ECO
was started again with it on its own (CPUs 8 to 14). Their detailed routes
begin with more violations than run 17's, as the guides leave less room:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Detailed route
     - Violations after each pass
   * - Run 18's fifth try
     - 26,625, 13,345, 12,747, 3,191, 2,052, 1,608, 1,403, 1,266, 1,102 (running when the work stopped)
   * - Run 19's ECO
     - 27,141, 13,287, 12,122, 2,677, 1,700, 1,392, 1,319 (running when the work stopped)

Neither had finished when the work stopped, so neither run has a final
database or a sign-off. After nine passes the fifth try stood at 1,102
violations, against 767 for the fourth try and 45 for run 17's ECO, so the
smaller adjustments keep the nets short on the global routes but leave the
detailed route with about as much to clear as the database guides did.

Trials for the next full run
----------------------------

Two trials ran from run 17's placed database on CPUs 8 to 11 with four
threads, in scratch folders:

- ``sg13g2_buf_1`` in the flow's don't-use list, since the placement repair
  had built the ``scan_en`` fan-out tree and most repair buffers from it
  (3,399 placement buffers and 1,496 fan-out buffers in run 17's final
  netlist, one of them driving 193 fF at 1.205 ns of slew). The tree stage's
  setup repair then started from -6.431 ns (run 17: -4.238 ns) and its first
  pass ended at -1.273 ns (run 17: -0.224 ns). Not taken.
- ``scan_en`` budgeted 1.0 ns inside the core period in the flow's
  constraints. On the tree database the enable reached group 0's clock gates
  with +1.834 ns in shift at the slow corner (placement estimate, ``make
  scan-enable``'s script), against +0.983 ns for run 17, and the tree stage
  ended with the same setup slack (-0.289 ns). Run 17's sign-off had read
  -0.093 ns there. Taken (commit ebd2010), for run 19.

Run 19
------

Run 19 is ``make signoff`` from an empty build folder at commit ebd2010, on
CPUs 8 to 14 with eight threads, so it carries the tighter ``scan_en``
budget from synthesis on. Its checkout was moved to commit 07a051d before it
reached the ECO, which changes only the ECO script. The tree stage's repair
log ended at +0.098 ns (run 17: -0.289 ns), the global route ended with no
overflow, and on the global-route database our own timing script (global-
route parasitics, propagated clocks, slow corner) read -0.588 ns, TNS
-17.20 ns. The worst paths there run from ``u_anchor.g_transport[0]`` into
the interpolator's bank 0 partial products and from ``u_seq.weight_row[0]``
into ``u_regs.weight``. The detailed route reached no violation after its
eleventh pass and three antenna rounds (0 after each).

Its ECO first ran the functional round of run 18's fourth try, which was
stopped in its detailed route, and then the round of commit 38d33b7 (see
above).

Next
----

- Let the ECO of commit 38d33b7 finish on run 17's and run 19's databases
  and sign both off.
- If its detailed route does not settle, relieve the routing around the
  weight table and bank 0's products instead, where the ECO's global routes
  overflow, so that the route stage's adjustments serve the ECO too. The
  weight table's placement is the first thing to look at.
- Judge the stagger and the hold misses on routes that the reroute did not
  lengthen.
