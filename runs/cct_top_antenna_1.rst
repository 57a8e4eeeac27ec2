..
   ===========================================================================
   cct_top_antenna_1.rst : antenna misses at the SRAMs' side pins
   ===========================================================================

======================================
Antenna misses at the SRAMs' side pins
======================================

1 Failing nets
==============

Sign-off of release 1.1 (record ``release_1_1``) found 27 nets over the
antenna ratio at the top. Nineteen end at SRAM input pins, such as::

    Net: net6254
      Pin: u_collar_bank0_lo.g_sram512.u_sram.u_macro/csb0
        Layer: met5  Partial area ratio: 28516.40
                     Required ratio:      2956.40 (Side area) (VIOLATED)

The other eight are band nets into ``u_quad3`` at the antenna repair's load
gates (``band_u_quad3_lane_data_0__net`` at ``antload48/A``, 4,191.64
against 3,312.80 on met5).

2 Diagnosis
===========

Every failing SRAM pin sits on a macro's west or east edge: address bits 2
to 8, select and write enable of one port. On the west column's macros
these are port 0's pins, which face the die's west strip; on the east
column's, port 1's, which face the spine. The cells that drive them stood on
the other side of their macro, in the store's gap, up to 700 um away. In the
routed layout of release 1.1, ``net6254`` runs from ``rebuffer6254`` at
(860, 133) um to the select pin at the macro's west edge (149, 134) um: the
collar's gate (``_044688_``, an AND-OR at (859, 250) um) and the two
inverters that repair put behind it all stand in the gap. Since the macro
covers met1 to met4, the wire crosses it on met5 and ends at the pin's gate
area of 0.06 um2. At that length no diode brings the ratio within the
limit, so the repair rounds of the route and ECO stages leave these nets.
The placer put the gates beside their inputs (the store's bank registers
and the collar's own test registers in the gap) and not beside the pin,
because wire length does not see the macro in the way.

3 Attempts
==========

Each attempt moves the cell that alone drives a side pin (146 pins on the
ten macros) to the pin's side of its macro, outside the halo, so that the
long wire ends at the gate's inputs instead, which are larger and take
diodes. Each was run from the floorplan of release 1.1 at four threads with
the fixed seed.

P1, the drivers held beside their pins before the first global placement:
placement met setup (+0.138 ns) and the tree left +0.001 ns, but the
placement came out rearranged (the intake drawn into the store's middle
rows, the store's logic to the south half), and global routing failed::

    up to 324% near (800.4, 1062.6) um
    968 nets must cross the edge of the area from (151.8, 696.9) to
    (979.8, 1104.0) um, on 694 tracks

P1b, the drivers moved beside their pins once global placement stood, ahead
of the placement's repairs: placement +0.009 ns (the release -0.069 ns),
the tree -0.687 ns, the route stage -2.582 ns (TNS
-1,135.4 ns), but 22 antenna nets at the route stage, on the same SRAM pins
as before. Most drivers moved were buffers that the placer had put in; the
placement's repair took them out, and the collar's gates drove the pins
from the gap again.

P1c, the chains back from each pin (the collar's gate and the buffers and
inverters in front of it, 206 cells for 146 pins) moved beside their pins
after the placement's repairs, followed by one more repair and
legalization: placement -0.060 ns, the tree -0.247 ns, but the route stage's
global routing failed after its repair on the global routes::

    up to 188% near (814.2, 1297.2) um
    1152 nets must cross the edge of the area from (979.8, 1104.0) to
    (1490.4, 1297.2) um, on 839 tracks

4 Result
========

==========  ========  ========  =========================  ==================
Attempt     Placed    Tree      Route stage                Antenna nets
==========  ========  ========  =========================  ==================
release     -0.069    -0.623    -3.128 ns                  22 (route stage)
P1          +0.138    +0.001    global route failed        --
P1b         +0.009    -0.687    -2.582 ns                  22 (route stage)
P1c         -0.060    -0.247    global route failed        --
==========  ========  ========  =========================  ==================

None of the three attempts was adopted. Moving the collar's gates to the
pin's side moves the crossing to their input wires, and the store's rows
and channels, which route only narrowly (records ``cct_top_store_1`` and
``cct_top_chains_1``), then overflow, or the repairs undo the move. The
antenna row stays open with the figure of the latest sign-off; a cure needs
room to route round the store's macros or a floorplan whose side pins face
their logic.
