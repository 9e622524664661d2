Parasitic estimate against extraction
=====================================

The top of release 1.0 left the flow with +0.14 ns of setup in its final
report and failed once extracted. To see why, we rebuilt release 1.0 from an
empty folder (commit 2a67b8c, 8 threads; its partition and top are those of
the release, down to the final report) and compared the global route's
parasitic estimate with the kit's extraction, net by net, on the routed
top. The ECO's own session on that top's route, with the kit's maximum rules
at ss_100C_1v60 and minimum at ff_n40C_1v95, read::

   worst slack max -0.35
   worst slack min 0.04

with 103 pins over the slew limit and 28 over the capacitance limit, against
0 of each and +0.14 ns in the flow's report. This is the release run's
starting point again (``dtwa_release.rst``).

Method
------

``scripts/rc`` holds the tools. ``estimate.tcl`` routes the database of the
global route stage again, with the level's layers and derates, and writes
the estimate that the flow's repairs use (``estimate_parasitics
-global_routing``, with the platform's layer values) as SPEF. The flow's
guides alone give no parasitics in a new session (GRT-0008). ``extract.tcl``
extracts the routed database as the ECO and the sign-off do, and
``layer_lengths.py`` lists each net's routed length by layer.
``correlate.py`` then gives two views:

- for nets of at least 50 um with 80% of their length on one layer, the
  median ratio of extracted to estimated wire capacitance and resistance;
- over all nets of more than 20 um, each layer's capacitance and resistance
  per um (and per via) fitted by least squares to the routed lengths, for
  the estimate and for both extractions.

The fit of the estimate gives back the platform's own capacitance within 10%
on met1 to met4, which shows that the fit works. Its met5 figure rests on 2.5%
of the wire and is taken as a ratio only.

Results on the top
------------------

Median ratios, 6,615 nets::

   layer    nets  C slow/est  C fast/est  R slow/est  R fast/est
   met1     2980       1.005       0.833       1.494       0.947
   met2     2020       1.154       0.917       1.563       0.945
   met3     1215       1.080       0.892       0.996       0.719
   met4      367       1.354       1.139       1.160       0.777
   met5       33       1.191       0.940       0.503       0.434

Fitted values, 23,601 nets (capacitance in pF/um, resistance in ohm/um)::

   layer        est C       est R      slow C      slow R      fast C      fast R
   met1     0.0001859      0.5175   0.0001846       1.651   0.0001557      0.9225
   met2     0.0001314      0.6513    0.000162       1.658   0.0001324      0.9295
   met3     0.0001918     0.01398   0.0002261      0.1662    0.000186     0.06212
   met4     0.0001443      0.2577   0.0002001      0.2015   0.0001682     0.09719
   met5     0.0002103     0.09415   0.0002601    -0.05288   0.0002033    -0.06013
   via      0.0001442       9.044   0.0001519       6.248    7.12e-05       6.134

The extracted met1 and met2 resistance, 1.65 ohm/um, is the maximum rules'
own 1.665 ohm/um at minimum width, while the platform gives 0.893 ohm/um,
below even the minimum rules' 0.937. The platform's met3 and met4 give 0.157
against 0.232 at maximum. The resistance fit of the estimate is poor, since
the estimate's wire resistance is small beside its vias, and is not used.
Capacitance is 0.72 to 0.99 of the extraction's at ss, worst on met4.

The same tools on the partition of that build (5,840 nets, met1 to met4)
gave 1.08, 1.35, 1.09 and 1.24 times the platform's capacitance at maximum
rules, close to the top's, and the same resistance.

The estimate under-predicts mainly resistance, so long nets that the flow
repaired to the slew limit came out over it: the worst extracted slew was
1.55 ns at ``feed_1045_023015/A`` and the antenna diodes on its net.

Layer values of the top
-----------------------

``flow/dtwa/layer_rc.tcl`` gives each corner of the top's flow its own
values:

- resistance of the corner's extraction rules at the layer's minimum width
  (maximum rules at slow, minimum at fast);
- the platform's capacitance times the ratio of the extraction's fit to the
  estimate's fit, which cancels the fit's own bias;
- the kit's via resistances, as the extraction has them;
- a placement wire that is the mean of the layers, weighted by their shares
  of the routed signal wire (met1 29%, met2 32%, met3 24%, met4 12%, met5
  2.5%): 1.10 ohm/um and 0.194 fF/um at slow, 0.62 ohm/um and 0.160 fF/um
  at fast, against the platform's met1 at 0.893 and 0.172 for both.

=====  ===================  ===================  ===================  ===================
layer  R slow (ohm/um)      C slow (fF/um)       R fast (ohm/um)      C fast (fF/um)
=====  ===================  ===================  ===================  ===================
met1   1.665                0.1712               0.937                0.1444
met2   1.665                0.1679               0.937                0.1372
met3   0.232                0.2534               0.127                0.2085
met4   0.232                0.2054               0.127                0.1726
met5   0.0242               0.1906               0.0144               0.1490
=====  ===================  ===================  ===================  ===================

The repair margins (``SLEW_MARGIN`` 50, ``CAP_MARGIN`` 20) stay as they
were. The partition keeps the platform's values, since it meets its targets
with them. Whether the flow's own route of release 1.1 now meets slew,
capacitance and setup but for a small remainder is in the release 1.1
record.
