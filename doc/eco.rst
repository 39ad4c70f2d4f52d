Speke-TSR metal-only change
===========================

This note records release 1.2. Its change stage, patch list, mask check and
change picture are kept at the release's commit (96178ac), from which
``make signoff`` rebuilds it. Release 2.0 carries requirement C1 in its RTL and
is laid out from scratch, so none of them is part of the present build.

Release 1.2 adds requirement C1 (Speke-TSR specification, Changes after
release 1.1) to a chip whose base layers are fixed. The layout of release 1.1
is rebuilt from its own sources and changed in metal and via layers alone:
four spare gates of one spare cluster take the new term, and their wires and
those of the nets they join are routed again. No cell is added, removed, moved
or resized, fill and decap included.

The logic change
----------------

C1 is one term in the first stage of ``u_ingest``, where a FIFO word is first
decoded. Bit 32 of the stage register is bit 0 of the word type, and a header
word (type 1) with its transport error indicator (bit 23) set is decoded as a
middle word (type 0):

::

    s1_error    = s1_word[23] & ~s1_word[33]
    s1_type[0]  = s1_word[32] & ~s1_error

Types 0, 2 and 3 are unchanged by the term, and type 1 becomes type 0 only
when bit 23 is set. An idle context then drops the packet's words up to the
next header, for every kind of packet.

In the netlist of release 1.1, the register output ``u_core/u_ingest/s1_word[32]``
drives two gates that read the type, an inverter (``_037437_``) and the scan
input of the next flop of its chain. The inverter's output ``_002243_`` feeds
two more gates that read the type, and the register's own hold multiplexer
(``_046759_``), which keeps the word while no new one is taken. The patch
moves the four gates that read the type onto ``s1_type[0]`` and its
complement, and leaves the inverter, the hold path and the scan connection on
the register, whose next state is the RTL's unchanged one. Every register
keeps its name, so the sign-off equivalence pairs the patched netlist with
the synthesis of the new RTL one to one.

A first patch list moved the inverter as well. The register then held
``s1_type[0]`` instead of its own bit: the same at the outputs, since a held
word keeps its bit 23 and 33, but a different next state, and the sign-off
equivalence failed on ``s1_word[32]`` alone.

The patch
---------

The list that the change stage reads is ``eco/patch.csv``, one pin a line,
with the net that the pin leaves and the net that it joins. Generated
``eco_*`` nets are new.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
     - pins after the change
   * - ``spare_31_inv_0``
     - ``sg13g2_inv_1``
     - ``~s1_word[23]``
     - A ``u_core/u_ingest/s1_word[23]``, Y ``eco_s1_error_n``
   * - ``spare_31_nor2_0``
     - ``sg13g2_nor2_1``
     - ``s1_error``
     - A ``eco_s1_error_n``, B ``u_core/u_ingest/s1_word[33]``, Y ``eco_s1_error``
   * - ``spare_31_mux2_0``
     - ``sg13g2_mux2_1``
     - ``s1_type[0]``
     - A0 ``u_core/u_ingest/s1_word[32]``, A1 ``spare_31_tie_1`` (low, as placed), S ``eco_s1_error``, X ``eco_s1_type0``
   * - ``spare_31_inv_1``
     - ``sg13g2_inv_1``
     - ``~s1_type[0]``
     - A ``eco_s1_type0``, Y ``eco_s1_type0_n``

The loads that move are ``_071324_/A`` (``sg13g2_nor3_1``) and ``_039260_/B``
(``sg13g2_nand2_1``) from ``u_core/u_ingest/s1_word[32]`` to ``eco_s1_type0``,
and ``_037438_/B`` (``sg13g2_and2_2``) and ``_038851_/A`` (``sg13g2_nor2_1``)
from ``_002243_`` to ``eco_s1_type0_n``. The tie cell ``spare_31_tielo_1``
keeps driving the multiplexer's A1. The other spares of the cluster, both its
spare flops and the other 87 clusters stay as placed, with their inputs tied.

Choice of spares
----------------

The four gates must be in one cluster, and the cluster must sit where the
three source nets already run. Positions are in um from the die's origin,
slack is the release 1.1 layout's at the slow corner with its routed
parasitics.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads today
     - worst setup slack
   * - ``s1_word[23]``
     - flop at (1,120, 1,882)
     - five gates between y = 1,319 and 1,765
     - 3.75 ns
   * - ``s1_word[32]``
     - flop at (1,143, 1,856)
     - three gates at (1,164 to 1,183, 1,395 to 1,448), one of them an inverter that feeds two more readers and the hold multiplexer
     - 2.66 ns (to ``held_a[6]``)
   * - ``s1_word[33]``
     - flop at (1,196, 1,448)
     - gates at y = 1,255 to 1,399
     - 2.80 ns

- ``spare_31`` (cluster centre at (1,172, 1,320)) lies 75 to 130 um from the
  loads of ``s1_word[32]``, 130 um from the ``s1_word[33]`` flop, and
  within 45 um of a gate that ``s1_word[23]`` already reaches. Every source
  net already runs to within about 130 um of it, so the patch adds short wires
  only. We chose it.
- ``spare_32`` (1,168, 1,841) lies beside the two other flops, but 400 um from
  the loads and from ``s1_word[33]``, so the new type net would run 400 um
  back south and ``s1_word[33]`` 400 um north.
- The input ports were the other place for the term (Speke-TSR specification,
  Changes after release 1.1): the word type that each port writes into its
  FIFO. There the paths have more slack and the spares lie close, as the table
  below gives, but the term is needed once for each input, eight times in
  eight clock domains and eight clusters, against four gates of one cluster
  here. The 2.66 ns at the ingest is ample for two gate stages.

.. list-table::
   :header-rows: 1

   * - input
     - type flops near (um)
     - worst setup slack at their D pins
     - nearest cluster
   * - ``u_in0``
     - (547, 1,840)
     - 9.88 ns
     - ``spare_14``, 78 um
   * - ``u_in1``
     - (779, 1,852)
     - 9.43 ns
     - ``spare_20``, 31 um
   * - ``u_in2``
     - (415, 1,888)
     - 9.93 ns
     - ``spare_06``, 57 um
   * - ``u_in3``
     - (504, 2,167)
     - 9.06 ns
     - ``spare_08``, 50 um
   * - ``u_in4``
     - (809, 2,276)
     - 9.69 ns
     - ``spare_21``, 91 um
   * - ``u_in5``
     - (1,245, 2,366)
     - 9.36 ns
     - ``spare_33``, 88 um
   * - ``u_in6``
     - (1,624, 2,345)
     - 9.94 ns
     - ``spare_53``, 63 um
   * - ``u_in7``
     - (1,262, 2,277)
     - 8.61 ns
     - ``spare_41``, 131 um

The mux adds one stage (A0 to X) to the paths from ``s1_word[32]``, and the
spare inverter a second on those that read the complement. The two readers
of the complement no longer hang on the inverter that drives 460 um of wire
back to the hold multiplexer, so their paths get shorter, not longer. The
worst slack of the pins on each touched net, from the project's timing of
the changed layout (functional mode, the hand-off extraction, each corner in
a session of its own):

.. list-table::
   :header-rows: 1

   * - net
     - setup, slow corner
     - hold, fast corner
   * - ``s1_word[23]``
     - 2.823 ns
     - 0.328 ns
   * - ``s1_word[32]``
     - 2.999 ns
     - 0.310 ns
   * - ``s1_word[33]``
     - 2.654 ns
     - 0.226 ns
   * - ``eco_s1_error_n``, ``eco_s1_error``, ``eco_s1_type0``
     - 2.823 ns
     - 0.560 ns or more
   * - ``eco_s1_type0_n``
     - 2.823 ns
     - 0.697 ns

The sign-off run of the changed layout (run S7 of the change's record) gives
+0.231 ns of setup and +0.049 ns of hold over the chip, on paths that the
change does not touch. A hold miss on a changed path could be mended only
with spare buffers, and none arose. The spares are combinational, so the scan
chains, the clock tree and the spare flops are unchanged.

The change stage
----------------

``make eco-gds`` (part of ``make signoff``) runs the stage:

1. Release 1.1 is rebuilt from its own sources: its RTL is the present RTL
   with ``eco/release-1.1-rtl.patch`` applied, synthesized and taken through
   the layout flow as before. Its routed DEF must equal release 1.1's
   (``eco/release-1.1-def.sha256``), or the stage stops.
2. ``eco/eco.tcl`` reads the routed database, starts an incremental global
   route, reconnects the pins of ``eco/patch.csv`` (each must be on the
   net that the list gives, or the stage stops), destroys the wires of every
   touched net, ends the global route and routes the nets in detail. It
   checks antennas, and fails if any rule is broken, because a diode would be
   a new cell.
3. The result is written as the filled database of the layout variant
   ``eco``, and the flow's final report and GDS merge run on it. The seal ring
   and the metal fill are then added as for release 1.1.

The power grid is made of special nets, which the router leaves alone, and
signals stay on Metal2 to Metal5, so TopMetal1, TopMetal2 and their vias do
not change.

Changed masks
-------------

``make check-masks`` compares every layer of the two GDS files, both rebuilt
in the same run, and fails if a layer other than Metal1 to Metal5 and Via1
to Via4 differs. Eight masks change: Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5, with their metal fill. Metal1, every base layer
(Activ to Cont), TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged.
``make check-masks-test`` damages a copy of release 1.1's GDS on Activ,
TopMetal2 and Metal3 and must see the first two fail and the third listed.
The sign-off ``frozen`` check holds the database to the same rule: ports,
pins, pin order, outline, placement, base layers and clock tree unchanged,
and no wire, via or fill changed on TopVia1, TopMetal1, TopVia2 and
TopMetal2.

