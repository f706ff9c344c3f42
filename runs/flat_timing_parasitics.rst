Flat timing across partition pins
=================================

The flat timing check of the second routed top reported a hold miss of
-33.4 ps at SS from the partitions' ``out_data`` into ``acq_data``, which
the top's own sign-off, timed on the partition's Liberty, saw as met. The
worst path, read again, showed the cause in the check itself:

::

    u_lane5/output212/Y (BUFx2)   cap 0.5 fF   delay 19.6   flat check
    u_lane5/out_data[2] (imc_lane) cap 12.0 fF  delay 271.0  top, view

The check read the top's SPEF and then each partition's SPEF with
``read_spef -path``. sta annotates a net by its driver, so a net that
crosses a partition pin kept only the part on its driver's side. The top's
11.4 fF of wire from the partition pin to ``acq_data[82]`` was lost, and
so was every other top-level wire behind a partition output, 1,722 loads
in all. The check counted those loads as expected and went on.

The check now reads one flat SPEF that ``checks/spef_stitch.py`` writes
from both levels. Each partition net behind a pin is renamed into its copy
and joined to the top's net at the pin, as one network (1,152 top nets at
1,704 partition pins on the second top). A driver that is still annotated
only in part fails the check. Both changes are shown failing on bad
inputs by ``tests/test_spef_stitch.py``.

Re-read of the second routed top (commit ``d6f37c6``, flow of that commit):

===================================  ==================  ==================
Figure                               Split SPEF          Flat SPEF
===================================  ==================  ==================
Loads across partition pins unread   1,722               0
Flat setup, SS                       -12.8 ps, 5 ends    -12.8 ps, 5 ends
Flat hold, SS                        -33.4 ps, 24 ends   -3.2 ps, 4 ends
Flat hold, FF                        -31.1 ps            -6.4 ps, 9 ends
Worst ``out_data`` to ``acq_data``   -33.4 ps            +12.5 ps
Partition flops, flat, SS            389 to 478 ps       400 to 491 ps
Core clock skew, flat, SS            176.8 ps            176.8 ps
===================================  ==================  ==================

With the wire counted, the ``out_data`` path meets hold by 12.5 ps flat
against 19.9 ps in the top's own timing. The worst flat hold at SS is now
the one that sign-off reports (-3.2 ps into ``u_handshake.response_data``).

Two differences between the partition's view and the flat paths remain,
and both are on the view's side:

* The view gives one delay per arc, the late one, and the top reads it for
  hold too. OpenSTA's ``write_timing_model`` keeps only the late arrival of
  clocked outputs. Early arrivals at the outputs are 0.935 (SS) and 0.940
  (FF) of the late ones, measured in the view sessions without derate.
  ``flow/common/abstract.tcl`` now writes that ratio beside each view, and
  the top's repair derates the partition's arcs by it on the early side
  (``flow/imc_top/partition_derate.tcl``, 0.888 with the constraints' own
  0.95). Sign-off reads the view as written.
* At FF, flat hold misses by 6.4 ps at nine registers of ``u_lane3``'s
  coefficient input (``coef_data`` into ``u_coef.beat_data``), where the
  top's timing on the view met the 15 ps hold margin. The view's input
  hold margins are written without the partition's own derates, and the
  partition's clock pin was driven later than the view assumed. This is
  listed, and judged again on the next routed top.

Not run: the flat check in shift mode and at FF in shift mode on this
re-read. Those logs keep the figures of the split SPEF.
