..
   ===========================================================================
   cct_top_place_3.rst : top setup at placement
   ===========================================================================

=========================
Top setup at placement
=========================

1 Starting point
================

The top's placement in release 1.0 (commit ``2298659``) and in commit
``a7baa40`` misses setup by 0.069 ns with ideal clocks (TNS -0.350 ns, 19
endpoints), on the path from the skid buffers' chain bits to the store's
chain mask registers that also binds after routing. The placement's three
rounds of setup repair each end with the same note from the place-and-route
tool::

    Room was not short (1319619 um^2 free, 149.4 % of the cells): further
    steps gained less than they cost (rows marked x). At this slack 1 % of
    the period is worth 2.7 % of area.

The repair thus stops on its own price of area against period, not for
want of room: the top's standard cells fill 42% of the rows that the
specification counts.

Each attempt below is a scratch run at four threads with the fixed seed on
commit ``a7baa40``, from the top's power-grid database of that commit, with
the partition's layout unchanged.

2 Attempts
==========

A1 asks the placement's setup repair for 0.2 ns of slack in hand. The
repair stopped on its price again, at -0.051 ns (TNS -0.138 ns).

A2 raises the repair's price of period against area, from the tool's
default of 1.2% of area for 1% of period to 10%, at placement (a setting of
the place-and-route tool, which the database then carries into the later
stages). Placement met setup at +0.036 ns with 78,847 cells (78,254
before). The flow then ran on unchanged: the clock tree left -0.306 ns
(-0.623 ns before), the route stage -1.806 ns (TNS -615.6 ns, against
-3.128 and -789.1 ns), and the ECO stage -1.582 ns (TNS -431.0 ns, against
-1.825 and -917.3 ns), hold +0.111 ns, no router violation, 24 antenna
violations left to the router's repair.

The sign-off command's ``slack`` and ``electrical`` checks (``--only``) on
A2's layout gave setup -1.632 ns in func (1,154 endpoints, TNS -402.4 ns)
and -1.201 ns in mbist (103 endpoints), hold +0.028 ns, but 79 pins over
the slew limit at the slow corner, 11 at typical and 3 at fast (worst
``antbuf192739/A`` 4.395 ns, a buffer of the antenna repair), and 6 over
capacitance (``load_slew188740/X`` 815.4 fF), against 39 and none for the
layout of ``a7baa40``.

3 Result
========

==========  ======  ======  =================  =================
Attempt     Placed  Tree    Routed (TNS)       ECO stage (TNS)
==========  ======  ======  =================  =================
a7baa40     -0.069  -0.623  -3.128 (-789.1)    -1.825 (-917.3)
A1          -0.051  --      --                 --
A2          +0.036  -0.306  -1.806 (-615.6)    -1.582 (-431.0)
==========  ======  ======  =================  =================

A2 closes placement and improves setup at every later stage, but its
routed layout breaks the slew and capacitance limits at more pins, at the
antenna repair's buffers and at repair buffers on long nets, and its hold
margin at sign-off is smaller. It came after the run of commit ``a7baa40``
had started and is not in that commit's flow. Its setting names a command
of the place-and-route tool, so it belongs in the tools folder, with a hook
of the top's placement that reads it.
