Compact placement 1
===================

Release 1.1's netlist (the ECO's first synthesis, 22,541 cells of the top's own) was placed at
370 um with the derivative's flow (``make compact-grt``) and taken through the clock tree and
global route, before the outline and its goal were fixed. Release 1.0's top was rebuilt from
commit f95bd6d in the same build and timed at the same stage for comparison. Group timing is
``flow/group_timing.tcl`` on each layout's ``5_1_grt.odb`` (``make compact-group-timing`` and
``make top-group-timing``), with the test ports held low as in the functional mode and parasitics
estimated from the global route. Detailed routing was started only on layout B.

Layouts
-------

Both layouts have the 370.000 x 225.720 um die, 8 bump columns, the partitions and west region of
release 1.0 (west region to 19.008 um, east region from 310.608 um) and the pins of the pin table.
From the floorplan log::

    outline: die 370.000 x 225.720 um, 8 bump columns, channels 11.880 um, own cells 3064.2 um2 (west 154.1, east 2909.8, other 0.3)
    regions: access 310.608 105.030 to 326.322 120.690 um, 731 cells, 123.0 um2 of cells, 50% full
    regions: symbols 356.076 220.590 to 369.684 225.450 um, 162 cells, 33.1 um2 of cells, 50% full

.. list-table::
   :header-rows: 1

   * - Layout
     - Filter fence
     - Loop at global route (ps)
   * - A
     - east of the access fence, 326.322 to 369.684 um by 60.48 to 165.24 um (43.4 x 104.8 um)
     - -54.8
   * - B
     - across the east region, 310.608 to 369.684 um by 72.36 to 153.63 um, less the access fence
     - -30.0

In layout A the worst loop paths spread over 54 to 70 um in y (``u_dfe.u_loop.decisions[2]``, its
cells between y = 95.3 and 149.0 um), against 27 to 39 um in release 1.0, whose filter fence is
67.4 x 67.5 um. The fence follows the data flow of the loop better when it is close to square, so
layout B spans the whole region with the access fence as a notch in its west side. The worst
loop path launches from a tap update register 76.8 ps after the capture register's clock in
layout A, against 60.7 ps in release 1.0, so the loop also carries the clock skew between the
gated update branch and the filter tap. The fence stays
at 50% (2,270.9 um2 of cells in 4,787 um2 less the notch).

Timing by group
---------------

Worst setup slack at the slow corner and hold slack at the fast corner after global route, in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, setup
     - Layout A, setup
     - Layout B, setup
     - Release 1.0, hold
     - Layout B, hold
   * - loop
     - -17.5
     - -54.8
     - -30.0
     - 14.3
     - 7.2
   * - tap update
     - 105.2
     - 40.7
     - 73.2
     - 22.5
     - 24.6
   * - ``samples_*`` inputs
     - 159.8
     - 152.4
     - 40.5
     - 14.3
     - 7.2
   * - ``time_error_*`` outputs
     - 93.6
     - 111.2
     - 150.2
     - 46.7
     - 14.9
   * - ``butterfly_*`` outputs
     - 200.5
     - 123.9
     - 145.4
     - 79.9
     - 45.8
   * - ``freq_error_*`` inputs, east hops into the error input registers
     - 304.2
     - 162.9
     - 171.8
     - 8.1
     - -6.0
   * - east hops, butterfly output registers
     - 595.1
     - 377.4
     - 416.7
     - 11.8
     - 15.1
   * - error power monitor
     - (none)
     - 7.0
     - 11.5
     - (none)
     - 12.8
   * - register access
     - 409.5
     - 351.2
     - 368.7
     - 21.0
     - 21.7
   * - ``symbols_*`` outputs
     - 502.1
     - 532.7
     - 496.7
     - 38.1
     - 34.5
   * - ``bins_*`` inputs
     - 399.3
     - 379.5
     - 388.4
     - 21.4
     - 6.8

Layout B is within 5% of the period (58.8 ps) on setup, and its worst path is the loop, 12.5 ps
behind release 1.0 at the same stage. The ``samples_*`` inputs fell to 40.5 ps, and one sample
register, ``u_dfe.u_loop.sample_data[14]``, stood at (164.8, 0.5 um) in the south channel. That
was read as a placement outlier here, and its cause was found in Compact route 1.

Congestion and channels
-----------------------

The trial route after placement counts the wires that cross each channel at the array's east end
(boundary B4, x = 310.1 um), against the tracks before the router's reserve on M2, M4 and M6::

    boundary      x_um     nets           south          middle           north
    B4 (release 1.0)  310.1  1143         348/662         335/681         406/662
    B4 (layout B)     310.1  1143         345/662         354/681         399/662

The east ends of the outer channels carry as many wires as in release 1.0. The middle channel
carries 19 more, from the monitor's results on their way to the register access. At global route,
layout B has 25 gcell edges over their adjusted capacity by 26 tracks, all with free tracks left,
and no part of the die over 100%. Its tightest gcell, at 98%, is at (308.9, 214.3 um), where the
north channel meets the east region. Release 1.0 has 75 such edges by 86 tracks, tightest at 99%
at (298.7, 11.4 um).

The gap of Top placement 1
--------------------------

Top placement 1 placed the netlist of commit ae2892c at 420 um (-695 ps) and at 370 um (-994 ps).
Both placements were reproduced exactly from commits 2621282 and its parent, and each was placed
again at five place densities (0.53 to 0.57) and with the fences of one width on the die of the
other. The runs, their scripts and their outputs were kept in the build folder and are not
committed.

* Every miss over 160 ps in both layouts was on a path that crossed the 290 um partition array
  one to five times. The region search of that time put gates of the east datapath into the
  west region (the register read-back multiplexer, and error gates that synthesis had merged
  with the reset and test gating), and 27 west-region cells took an input from the east region
  and drove it again. Such a path ran 1,000 to 2,400 um with 22 to 46 repeaters.
* The worst path differed between the two runs: ``decision_amplitude`` to ``time_error_data``
  at 420 um (-695 ps, -486 ps at 370 um), and the tap read-back to ``u_master.response_rdata``
  at 370 um (-994 ps, -539 ps at 420 um).
* Over five densities the 420 um die spanned -552 to -846 ps and the 370 um die -728 to
  -994 ps. The recorded 370 um run was the worst of its set, and at two densities 370 um was
  better than 420 um. On average 370 um was 127 ps worse, and a 420 um die given the 370 um
  fences averaged -846 ps against -850 ps, so the die edge and the pins were not the cause.
  Most of the mean difference was on the read-back paths, and came with the west fence
  narrowed from 20.4 to 16.1 um. With five runs a setting, that attribution is suggestive,
  not proven.
* Paths inside the east region showed no consistent loss at a 61.7 um east fence.

The 299 ps gap was therefore the spread of one placement on paths that crossed the die, not a
cost of the narrower outline. Those paths were fixed in the RTL and by the access fence before
release 1.0, and the derivative keeps the 420 um west region. The same runs showed the risk that
remained, room at the east end for cells of no group, which is why the channel map above was read
before routing.

Not run or not checked here: detailed routing, extraction and sign-off timing (Compact route 1);
the 370 um layouts of commit ae2892c at other settings than the place density; hold analysis
of those layouts.
