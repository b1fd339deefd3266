bank-hold-1: hold repair in the bank
====================================

``p2m-route-1`` left the p2m bank at 65.3% partition utilization, against
the specification's 64%, and most of the growth from placement was hold
repair after the tree (4,965 buffers at the tree, 667 at global route). In
the routed base bank of the same commit (cb7490d) the hold buffers fed 1,850
scan inputs and 633 data inputs, so the shift links took most of them: the
chains are stitched by location before the tree, and a link between two
flops on different clock leaves sees their skew at the fast corner.

Two changes were tried on the base bank's placed database of that run, with
the rest of the flow of commit cb7490d:

- ``restitch``: after the tree, each chain's flops are grouped by clock leaf,
  leaves in the order in which the chain first reached them
  (``kvf_restitch_by_leaf`` in ``flow/common/scan.tcl``). Chain lengths and
  ends stay; the floorplan and scan check passes (4 chains of 2,827 or 2,828).
- ``restitch2``: the same, and the kit's delay cells (HB1xp67 to HB4xp67),
  which the flow bars with the other ``xp`` cells, freed for hold repair.

==================  ==============  ==============  ==============
figure              p2m-route-1     restitch        restitch2
                    (base)
==================  ==============  ==============  ==============
hold buffers, tree  3,978           2,566           1,399
hold buffers, grt   768             638             940
cells routed        45,775          44,252          43,272
setup, routed       +30.4 ps        +28.3 ps        +16.9 ps
hold, routed        +7.1 ps         +10.9 ps        +13.4 ps
router violations   0               0               0
utilization         62.3%           61.4%           60.4%
==================  ==============  ==============  ==============

Both changes are in the flow library (commit bb93076) for a level to take
up; the bank's settings take them next. With the base bank 1.9 points
lower, the p2m bank would come to about 63.4%, which has to be confirmed by
routing it. The lower setup slack of ``restitch2`` comes from the delay
cells' placement next to data paths and was not traced further. The top's
tree was tried with the re-stitch too: it cut its hold buffers only from
4,109 to 3,834 and lost 24 ps of setup, so the top keeps its chains as
stitched. Not run: sign-off of these databases.

The re-stitch of commit bb93076 also moved a buffer that fed functional
logic besides the scan output; the bank's second whole sign-off found it
(run bank-full-2), and commit cf6bac4 fixed it. The hold-buffer and
utilization figures above stand within 0.1 point after the fix.
