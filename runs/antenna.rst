Antenna diodes and the ring space
=================================

Release 1.4's filled GDS breaks two kit rules that the sign-off command's DRC does not show. The kit's antenna deck made strict, which counts the wire and gates inside the SRAMs and lets a diode or driver protect a gate only from the metal layer that joins them (``scripts/check_antenna.sh``), finds three SRAM input nets over the cumulative ratio of 200: ``A_BIST_ADDR[9]`` of pin 1's SRAM 0 at 240 on Metal4, ``A_ADDR[4]`` of pin 3's SRAM 1 at 230 on Metal3 and ``A_BIST_ADDR[9]`` of pin 0's SRAM 1 at 225 on Metal4. The kit's recommended TopMetal2 space beside wide lines (TM2.bR, 5.0 um beside a line wider than 5 um over a run of more than 50 um) is broken twice, at (1650.00, 338.32) and (1650.00, 1774.70), where the two 10 um core rings stood 4 um apart along the south and north sides. These figures come from a run of the strict deck and the kit's rules on a clean build of commit 799f90a, whose build is not kept here. This machine kept no build of release 1.4, so neither was run here on its GDS; the ring space was measured here on a copy of run S10's GDS with the rings moved back (below).

The fix
-------

Antenna diodes (Barograph-ETG specification, Antenna diodes; ``flow/diodes.tcl``, commit a4186d4). ``check_antennas`` reads a hard block's antenna figures from its LEF and sees neither the wire nor the gates inside it, and an SRAM's output joins the route to its loads only at the macro's Metal2 pin. The global routing stage therefore puts an ``sg13g2_antennanp`` beside every signal input of an SRAM or pad cell and beside every standard-cell input that an SRAM or pad output drives, one for each pin, and legalizes them in the pin region nearest to the pin. The closing stage finds every such pin that the ECO left without a diode within 60 um on its net, where an ECO cell now stands between the pin and its diode: a diode of the flow on a net with no such pin moves to the net of the nearest pin without one (commit feb7330), and a pin still without one gets a new diode.

Core rings (Barograph-ETG specification, Power; ``flow/settings.tcl``). The rings stand 5.0 um apart, and the inner one 4 um outside the core, so that the outer ring keeps its place.

Checks
------

Three own checks read the final layout (``scripts/layout_rules.mk``), and each fails once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - What it judges
     - Bad input, which must fail
   * - ``make check-antenna``
     - the kit's antenna deck, with three substitutions that make a layer's ratio zero only where a diffusion of over 0.16 um2 is joined by the metal up to that layer and take out the allowance for protected gates, on the filled GDS; any marker fails
     - an ``sg13g2_inv_1`` whose input sees a 100 um2 Metal1 plate (ratio 441.7 on every layer); the same with an ``sg13g2_antennanp`` on the plate must pass
   * - ``make check-diodes``
     - a diode of its own within 60 um of every input of an SRAM or pad cell and of every gate that their outputs drive, on the final database
     - the final database without the diode of the first SRAM ``A_ADDR`` pin by name, which the check must name
   * - ``make check-topmetal``
     - the kit's TopMetal1 and TopMetal2 tables with their recommended rules, and TM2.bR by its text (``scripts/tm2_wide_space.drc``), on the filled GDS; any marker fails
     - a 10 um TopMetal2 line 4 um from a 3 um line over 100 um (the kit's tables), two 10 um lines 4 um apart (the own check), and the final GDS with the inner ring's TopMetal2 sides moved 1 um back toward the outer ring (the own check, at both rings)

The kit's deck checks TM2.bR as the separation between the drawn TopMetal2 and its wide parts, and KLayout reports no pair where the drawn shape on each side is itself a wide part: it flags a wide line beside a narrow one, but not two wide lines side by side. On run S10's first filled GDS with the rings moved back to 4 um apart (``tests/cases/ring_gap.py``), the kit's TopMetal1 and TopMetal2 tables found nothing, and ``scripts/tm2_wide_space.drc``, which takes the space between any two TopMetal2 shapes over the run and keeps the places that touch a part wider than 5 um, found the two places at (1650.00, 338.32) and (1650.00, 1774.70).

Run S10
-------

S10 built commit a4186d4 from an empty build folder in a fresh clone beside the lock folder (``/work/s10``, build folder ``/var/cache/barograph/s10/build``) by ``make -k -j3 views``. Its closing stage then ran twice more in the same folder, at commits feb7330 and 4172843, each time from the same ECO database, since no input of an earlier stage changed after a4186d4; the views and ``make -k -j3 signoff ANTENNA_THREADS=8`` ran at commit 4172843. The three final databases are named S10a, S10b and S10c below, S10c being the release. The make's strict antenna check and its bad-input test could not write their report (the script gave KLayout a relative path, which it takes from the layout's folder) and failed; both ran again at commit f8f18db, which changes only that script.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - global route
     - 1,579 pins at hard blocks (1,264 SRAM inputs, 40 pad inputs and 275 gates behind SRAM and pad outputs on this netlist), 1,579 diodes, farthest 45.0 um from its pin after legalization
   * - detailed route, ECO
     - 0 routing violations; the ECO's antenna repair ends with 0 violations by ``check_antennas``
   * - closing, S10a (commit a4186d4)
     - 109 pins without a diode within 60 um on their net, 109 new diodes; one of them, behind an event output's window delay cell, stood 73.7 um from its pad pin (``u_pad_p0_fine_6/c2p``), so ``check-diodes`` would fail
   * - closing, S10b (commit feb7330)
     - the same 109 pins: 79 diodes moved to the net of the pin beside them, 30 new diodes; every pin with its diode within 55.5 um
   * - closing, S10c (commit 4172843)
     - as S10b, then the routed database extracted at slow: 9 drivers within 10% of their slew or capacitance limit, 9 buffers, 0 drivers within the margin after them

The gates behind outputs are the loads of the SRAMs' ``A_DOUT`` pins and of the input pads' core-side outputs. The ECO puts cells between some of these pins and their diodes, such as a window delay cell in front of ``P0_FINE[6]``'s pad and new loads of SRAM outputs, which leaves the diodes on nets without such a pin: these are the 109 pins that the closing stage finds without one.

S10b's final database went through ``make signoff`` (at commit 44d327e) as far as sign-off's electrical check, which failed on one pin: pin 2 SRAM 1's ``A_BIST_ADDR[0]`` at 0.626 ns of slew at slow against 0.595 ns. Its net, driven by an ``sg13g2_buf_1`` 234 um away, had read 0.468 ns on the ECO's extraction, where the closing stage judged it, and the closing stage's routing had routed it again from 154 um of Metal5 to 236 um of Metal3, though no edit touched it. That make was stopped, and the closing stage now ends with an electrical pass on its own routes (commit 4172843), which gave that driver one of its 9 buffers.

Strict antenna deck, by ``scripts/check_antenna.sh`` on each filled GDS:

.. list-table::
   :header-rows: 1

   * - GDS
     - Markers
   * - S10a
     - 10, on one net: pin 0 SRAM 1's ``A_BIST_ADDR[5]`` (``u_core.g_pin[0].u_pin/net7698``), cumulative ratio 231.0 from Metal3 up, at two gates inside the macro at (1245.27, 640.86) and (1245.27, 642.67)
   * - S10b
     - 0
   * - S10c, the release
     - 0, in the make's ``check-antenna`` at commit f8f18db (43 minutes on 14 threads)

S10a's marker was traced to its pin by connectivity up to Metal3 on a clip of the GDS around it (a trial script, not kept): its Metal2 reaches the macro edge at x = 1246.57 to 1246.83 um, where ``A_BIST_ADDR[5]`` stands, and 31.2 um2 of Metal3 joins it before any diode or driver does. That net's driver is one of the closing stage's buffers, about 220 um away beside the macro. Its diode in S10a, added by the closing stage 22 um from the pin, joined the pin's wire only at Metal4, since the ratio stops rising there. In S10b and S10c that pin has a diode that the global routing stage placed, 14 um from it, and S10b has no marker.

On S10c, ``make check-diodes`` finds each of the 1,574 pins with its own diode within 55.5 um (1,757 diodes in the database: 1,609 of the flow's and 148 of the router's antenna repair), and ``make check-topmetal`` finds no marker by the kit's TopMetal1 and TopMetal2 tables (TM1.a, TM1.b, TM2.a, TM2.b, TM2.bR) and none by ``scripts/tm2_wide_space.drc``. Each check's bad input failed as it must, in the same make and, for the strict deck, in its run at commit f8f18db: the strict deck flags the plate at 441.7 on Metal1 to TopMetal2 and passes it with the diode, ``check-diodes`` names ``A_ADDR[0]`` of pin 0's SRAM 0 when its diode is removed, the kit's tables flag the wide line beside the narrow one, and the own check flags the two wide lines once and the rings moved back at both places.

Not done
--------

* The diodes are placed beside their pins, and the router joins each to its net where it finds the net nearest; nothing makes it join at Metal2. S10a shows that a diode can join only above Metal3, and the strict deck is what finds such a net. A route of each diode to its pin on Metal2, or the SRAM's inner wire in the antenna figures that the router's repair reads, would make this hold by construction; neither was tried.
* The ECO leaves 79 of the global routing stage's diodes on nets away from their pins, which the closing stage moves back, and 30 pins get new diodes there.
* The strict deck took 43 to 55 minutes a run on 4 to 14 threads here, beside other runs. It is an own check of ``make signoff``, not of CI.
* The kit's extra DRC rules are still not run by a release run (the command leaves them out above 10,000 cells), and the kit's full deck with its recommended rules was not run on S10's GDS; only its TopMetal1 and TopMetal2 tables were.
