Late change: weight at the word read
=====================================

The second revision of the release build missed setup by 4.16 ns, on the canceller's path from the group
select ``u_trellis.enter_group`` into ``window_values`` (runs/release.rst). The first patch weighted the
three entering values after the lane select, so the weight's adders came after the group select, and
the late change copied the whole lane select and clamp from the new netlist as unsized cells. Its setup
repair then worked only on the worst endpoint, which is the first revision's add-compare-select loop,
where the held nets left it nothing to do::

   [INFO RSZ-0099] Repairing 1 out of 1034 (0.00%) violating endpoints...
   ECO: repair added 173 cells on the patch (115 s)

Paths of the first revision
---------------------------

The paths into the symbol window were read with OpenSTA on the release build's first revision and the
sign-off parasitics at the slow corner (5% derate, propagated clocks):

=================================================  ===========
path into ``window_values``                        setup slack
=================================================  ===========
from ``enter_group``, group select                 -1.106 ns
from the a-priori read registers at the memories   +1.017 ns
from the held word ``word``                        +1.547 ns
=================================================  ===========

The group select already missed by 1.1 ns in the first revision, behind a chain of four ``buf_1``
placement buffers, and any logic added after the lane select lands on that path. The read registers had
1 ns to spare.

Change
------

The patch now weights each a-priori word as it arrives, on all nine values, ahead of the held word and
the lane select. The function is that of the first patch, value for value, since the lane select only
picks one of the weighted values. The weight lies on the read registers' path and stays off the group
select's. It costs nine weights instead of three.

The late change's repair was changed with it:

- Setup repair works through every failing endpoint (``-repair_tns 100``). Nets that the patch did not
  touch stay held. A first trial with only the nets held resized 605 cells of the first revision along
  the loop and moved 602 of them, over the limit of 400. For setup repair the cells of the first
  revision are now held too, except those that drive a net that is not held. Design repair runs ahead
  of that, since it stops where a load is held (``RSZ-3006``).
- ``apb_pwdata[11]``, which the first revision did not read, gets a port buffer (``sg13g2_buf_4``) beside
  its pin.
- The sweep of the old cones takes nets by name. The larger cone of the new patch reached a net that an
  earlier branch of the sweep had destroyed, and OpenROAD stopped with ``double free or corruption
  (fasttop)``.

Checks of the patched RTL
-------------------------

On the patched copy: ``make eco-bench`` passed its 12 runs, ``make eco-lockstep`` compared the 12 runs
with the bit clear against the first verified RTL with no mismatch, and ``make eco-mutants`` passed
(16 of 16 items, with the two known survivors in the top level's SRAM enables). The engine's unit bench
(``tb/unit/run_trellis_unit.sh``) passed with ``STATES=4`` and ``STATES=8``, the weighted bursts
included. With the correction for negative values made 1 in place of 3 in a scratch copy, the unit
bench failed on the three weighted bursts (117, 85 and 176 errors), as it did for the first patch.

Trial at placement
------------------

The late change was run up to its placement and repair (``ECO_STOP_AFTER_PATCH=1``) on the release
build's first revision, and the result was timed with placement parasitics:

=====================================  ============================  ============================
figure                                 first patch (release build)   this patch (trial)
=====================================  ============================  ============================
cells copied from the new netlist      431                           951
cells swept from the old cones         280                           444
repair buffers                         173                           340
cells of the first revision moved      56                            142
worst 40 um bin around new cells       90.2%                         98.5%
worst path of the patch, placement     not read                      -0.19 ns (``apr_select[1]``
                                                                     to ``window_values``)
``enter_group`` to ``window_values``   not read                      +2.66 ns
=====================================  ============================  ============================

Synthesis folds the bank select of the a-priori memories into the weight, so the patch's worst path
starts at the bank select register ``apr_select[1]`` and runs through about 18 cells. The room around the
read point is fuller than before, and that row of signoff/pending stays.
