Thirteenth pass: the load request repair, stopped at global route
=================================================================

The thirteenth pass was a clean ``make -k -j2 signoff`` of 0a7e538 (RTL
6103f12, where a load is owed records at ``pt_in`` only from the transfer of
its request on ``ldreq_``) with build/ linked to a new, empty folder, on 12
threads (cores 0 to 11). It was stopped during the repair at global route,
because one port path could not be repaired.

=================  =========  ===========  ===================================
stage              WNS (ps)   TNS (ps)     worst endpoint
=================  =========  ===========  ===================================
placement          -40.6      -457         ``u_load_unit/pt_in_tready``
clock tree         -82.1      -5,729       ``u_load_unit/pt_in_tready``
global route       -153.9     -37,492      ``u_load_unit/pt_in_tready``,
(before repair)                            before repair
global route       -103.8     -127,403     the same, 57 endpoints left
(after repair)                             after 2,654 iterations
=================  =========  ===========  ===================================

The twelfth pass had the same worst endpoint at -22.9, -66.5 and -23.4 ps at
these stages. The path runs from ``pt_in_tkeep`` through the decode of whole
record groups and the choice of ``owed_within[in_count]`` to the
``pt_in_tready`` flop::

   450.0  941.6 ^ input external delay
    26.4  968.0 ^ pt_in_tkeep[17] (in)
    ...
    46.6 1170.9 ^ u_load_unit/_15953_/Y (AND3x2_ASAP7_75t_SL)
    43.8 1214.7 ^ u_load_unit/wire1995/Y (BUFx4f_ASAP7_75t_SL)
    45.8 1260.5 ^ u_load_unit/wire1994/Y (BUFx4f_ASAP7_75t_SL)
    30.3 1290.8 ^ u_load_unit/wire1993/Y (BUFx4f_ASAP7_75t_SL)
    87.7 1378.5 ^ u_load_unit/_15954_/Y (AO32x1_ASAP7_75t_SL)
    ...
   1524.0   data arrival time
    421.3 1421.3   clock network delay (propagated)
   -153.9   slack (VIOLATED)

The input delay counts from the registers' mean clock arrival (491.6 ps), and
the ``pt_in_tready`` flop is clocked 70 ps before it, so the path has about
420 ps for 16 cells and a 100 um wire between the record decode and the
flop's logic. Repair could not shorten it.

Fix: the port now closes for one cycle after every beat taken while four or
fewer records are owed, whatever the beat's ``tkeep``, so that ``tkeep`` no
longer reaches ``pt_in_tready``. A beat that completes a load closes the port
as before, and a load of whole beats is taken without a gap. The next pass
builds the changed RTL.
