Run 19: the regional clock distribution routed
==============================================

Run 19 is ``make route`` at 721cef7 in the main build folder: the flow with
trial 19f's clock stage (the spine 25 um east of the middle macros), routed
on twelve threads. The clock stage was not run again, because its script and
placed block were equal by content to trial 19f's, and 19f's database was
taken as the stage's output. Placement ran again, since the Metal5
resistance fix changed the flow's constraints script, and its figures equal
run 18's. Routing took 48 minutes, with no global-route overflow and no
detailed-routing violation after the antenna rounds::

    routed: slow corner, setup WNS -0.397 ns, TNS -1.85 ns, hold WNS 0.120 ns, TNS 0.00 ns
    routed: fast corner, setup WNS 2.965 ns, TNS 0.00 ns, hold WNS 0.003 ns, TNS 0.00 ns

Run 18's routing stage ended at -1.178 ns of setup and -0.364 ns of hold.
The repair rounds were started and stopped after the clock figures below.

Clock
-----

``make clock-check`` on the routed database, with the flow's extraction
(``routed_slow.spef``, ``routed_fast.spef``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock stage (19f)
     - Routed, slow
     - Routed, fast
   * - Mean flip-flop arrival
     - 2.167 ns
     - 2.485 ns
     - 1.113 ns
   * - Insertion delay
     - 2.414 ns
     - 2.842 ns (``result_bank[3]``), misses 2.7 ns
     - 1.267 ns
   * - Skew outside offsets
     - 0.257 ns
     - 0.405 ns, meets 0.6 ns
     - 0.179 ns
   * - Worst pin of a planned group
     - 0.131 ns
     - 0.184 ns (``bank_data[15]``), misses 0.15 ns
     - 0.080 ns

The skew meets its limit on a routed block for the first time (run 18:
1.002 ns with sign-off's extraction, 1.168 ns with the flow's). Insertion
delay misses. ``make clock-routes`` on the clock stage and routed databases
gives the cause::

    clock-routes: report: class       nets  sinks      HPWL  estimate    routed  r/est r/HPWL
    clock-routes: report: root           3      0       991       987      1473   1.49   1.49
    clock-routes: report: spine         15      0      9385      9397     10204   1.09   1.09
    clock-routes: report: tree         671    323     62771     71995     72380   1.01   1.15
    clock-routes: report: spread outside offsets grows by 0.148 ns from the estimate to the routed tree
    clock-routes: report: spine         0.375    0.365    0.345     +0.282   +0.188

The mean arrival rose 0.318 ns, and 0.2 to 0.28 ns of it is in the trunk and
the spine's first two levels. The trunk (947 um estimated) was routed
1,430 um, and the spine root's net to the two first-level inverters
(533 um) was routed 989 um, zigzagging east to x = 1,324 to 1,418 um on
Metal3 and Metal4 in the band between the macro rows. Routed Metal4 in that
band, x 1,240 to 1,480 um, takes 11 to 14 mm in every 20 um column, against
7 to 10 mm east of x 1,480 um. The detours load the inverters too, whose
delay rose from 0.089 to 0.133 ns and from 0.122 to 0.165 ns. The tree
builder's nets and the region branches grew less than 0.03 ns.

The latest pin, ``result_bank[3]``, hangs on a register branch that the
balancing padded with three cells, the last of which (``sg13g2_buf_2``)
drove the branch's 245 um wire to its tree. That driver's delay rose from
0.229 to 0.263 ns after routing.

Changes that follow
-------------------

* Delay cells go ahead of the branch buffer, so the ``sg13g2_buf_8`` always
  drives the wire to its tree.
* The spine's position and depth are judged at global route in trials 19g to
  19k ("Trials 19a to 19k: a clock distribution by region"). The spine moves
  250 um east of the middle macros, and its root and tap inverters go, so
  four inverting stages remain.
