Run place_4: the release 2.0 commit queue judged at placement
==============================================================

``make place`` from synthesis, 8 threads, on four versions of the checker's
commit queue for release 2.0, each against run ``route_14`` (release 1.1) at
the same stage. Setup is at SS with ideal clocks, as the placement stages
report it. The aim was to keep the new pair rule and the second snoop port
off route_14's worst path (``u_tracker.side_low[0]`` to
``u_checker.slot_pair[3]``, +0.5 ps at SS after routing) before any route.

Versions
--------

``397c6b2`` first let a BISnp commit beside another BISnp, a BIConflictAck or
a resolved DRS. Its pair rule kept the old term (two items each a BISnp,
BIConflictAck or resolved DRS) and added a class compare beside it. Global
placement's repair ran behind route_14 from its first rows (-531.1 ps against
-487.1 ps at row 130), so it was stopped.

``724c933`` took the BISnp out of the slot's special flag, so that the pair
term kept route_14's two-input form. At row 1,310 of the repair it stood at
-162.8 ps and -56.1 ns against route_14's -112.5 ps and -29.8 ns, so it was
stopped too. The special flag still held a DRS record's resolved state, which
hangs on the late issue, and the record now followed the issue of its own tag
through an 8-bit compare with ``issue_tag``.

``ee59733`` keeps only two BIConflictAcks apart. Lane 1 sees lane 0's
effects, and a resolved DRS needs only a meta update port, so the flag became
the class and verdict of an Ack, with no record state in it. The pair flag
left the worst paths, but placement still ended far behind route_14, on the
issue line's load and on the new lane-1 snoop lookup.

``5ba46bf`` compares every held line for lane 1 before lane 0's outcome is
known and lets that outcome select last, and drops the copy of an issue that
falls between a DRS's lookup and its tracker entry (72 flops and 8 loads on
each issue line bit). The record starts from an idle line at its entry
instead.

.. list-table:: Worst setup slack and TNS of ``core_clk`` at SS (ps, ns)
   :header-rows: 1

   * - Commit
     - Global placement
     - Detailed placement
     - Worst path after detailed placement
   * - ``bf8f1e2`` (route_14)
     - -15.2, -1.8
     - -29.7, -7.1
     - ``u_checker.second_slot[10]`` to ``u_checker.slot_pair[7]``
   * - ``ee59733``
     - -81.7, -26.3
     - -100.9, -39.3
     - ``u_generator.issue_stage_line[0]`` to ``u_tracker.g_row[124].row_line[0]``
   * - ``5ba46bf``
     - -31.6, n/a
     - -62.2, -11.3
     - ``u_tracker.side_low[1]`` to ``u_checker.slot_pair[2]``

The worst endpoint groups after detailed placement, from an OpenSTA report on
each ``6_dplace.odb`` with the flow's SS corner and placement parasitics:

.. list-table:: Worst slack by endpoint group (ps)
   :header-rows: 1

   * - Endpoints
     - route_14
     - ``ee59733``
     - ``5ba46bf``
   * - ``u_tracker.g_row*.row_line``
     - -28.4
     - -100.9
     - -7.3
   * - ``u_checker.slot_pair``
     - -29.7
     - -58.1
     - -62.2
   * - ``u_tracker.side_row*``
     - +8.0
     - -65.3
     - +35.5
   * - ``u_checker.held*``
     - +11.5
     - -56.8
     - -13.0
   * - ``u_generator.*``
     - -5.1
     - -37.6
     - -43.2

In ``ee59733`` the issue line's bit 0 reached the tracker rows through a
BUFx4 driving 48 loads (90.6 fF, 264 ps of slew), and ``held_done`` came at
the end of lane 0's commit, lane 0's table update and lane 1's lookup, with
two gates of fanout 19 and 20. In ``5ba46bf`` the worst paths are again the
pair flag, the generator's answer FIFO, which now takes three pushes a cycle
(``answer_share``, -43.2 ps), and ``snoop_near_line`` (-46.5 ps). Detailed
placement is still 32.5 ps behind route_14, which its later repair and ECO
stages took from -29.7 ps to +0.5 ps. Release 2.0 was therefore built from
``5ba46bf`` (run ``route_15``). A release run started at ``3ad5de9``, the
RTL of ``ee59733``, was stopped in global placement when these figures came.
