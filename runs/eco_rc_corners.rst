=================================
ECO timing at the sign-off RC
=================================

1. Failure
==========

Route-10, the first layout with the push-pull ``spi_miso`` pad, missed setup
in sign-off at the slow corner, in ``func`` and ``mbist``, while the ECO stage
had read +0.461 ns there.

::

   fail setup/func/slow_1p08V_125C: -0.017361 ns (at least 0),
     u_core.u_engine.u_seq.classify_valid_q$_DFF_PN0_/Q to
     u_core.u_engine.g_lane[7].u_lane.bank_addr_q[0]$_DFF_PN0_/D;
     3 of 16137 endpoints miss, by 0.03011 ns in all

The path runs from the sequencer to lane 7's bank address register, at the
far end of the bank column, through small drivers on long wires (an
``sg13g2_inv_1`` into 189 fF, an ``sg13g2_inv_2`` into 386 fF). Its delay
follows the wire capacitance closely.

2. Cause
========

The kit's extraction rules are nominal only. Sign-off times the slow corner
with every capacitance of that extraction scaled by 1.12 and the fast corner
by 0.88. The ECO stage timed the nominal extraction at both corners, so it
saw wire-loaded paths at the slow corner as faster than sign-off does.

3. Fix
======

The ECO now writes the nominal extraction, scales its capacitances by the
factors of ``ECO_RC_SCALE`` in ``flow/config.mk`` with
``scripts/spef_scale.py``, and reads each copy for its own corner. On the
same placement (route-11) the ECO then read the path at +0.043 ns, and
sign-off at -0.018 ns, still 61 ps apart, since the two extractions are not
the same program. The ECO therefore repairs setup to 0.1 ns
(``ECO_SETUP_MARGIN``). The figures are listed below.

==========  =====================================  =============  ============
Run         ECO                                    ECO slow       Sign-off
                                                   setup (ns)     slow setup
==========  =====================================  =============  ============
route-10    nominal RC at both corners             +0.461         -0.017
route-11    scaled RC                              +0.043         -0.018
route-12    scaled RC, grid of the next record     +0.260         +0.365
route-13    scaled RC, 0.1 ns setup margin         see run table  see run table
==========  =====================================  =============  ============

Route-12 placed differently, because its grid changed (record "Grid current
density at the fast corner"), and its worst path is not the lane 7 one.

4. Not checked
==============

The 61 ps gap was measured on one path of one layout. The scaled copies
change capacitance only, as sign-off's corners do, and the ECO's extraction
was not compared with sign-off's net by net.
