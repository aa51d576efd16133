==============================================
Placement: repair_design crashed after scan
==============================================

The first run of flow/place.tcl swapped the flops and stitched the chains with
odb calls (dbInst_destroy, dbInst_create, dbITerm connect). It was run on a
throw-away netlist with the bank's ports, before the bank's RTL existed, and
stopped in the next command::

    Signal 11 received
     2# odb::dbITerm::getInst() const
     3# sta::Network::isTopLevelPort(sta::Pin const*) const
     4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
     5# rsz::RepairDesign::repairDriver(...)

The timing graph still held vertices of the deleted flops' pins, and
repair_design walked into one of them. We moved every edit of the scan script to
the timing graph's own commands (delete_instance, make_instance, connect_pin,
disconnect_pin, make_net), which update the graph and the database together.
Only placement and orientation are still set through odb.

A second problem showed in the same run. The functional constraints hold scan_en
at 0 by case analysis, so repair_design treated the enable as a constant net and
left it unbuffered::

    _32918_/SE    320.00 22264.64 -21944.64 (VIOLATED)

The placement script now lifts the case analysis on scan_en and scan_mode while
repair_design buffers their trees, then sets it again for timing repair.

=====================================  ===============  ===============
figure                                 before           after
=====================================  ===============  ===============
repair_design after scan insertion     segmentation     completes
                                       fault
slew on SE pins (limit 320 ps)         22,265 ps        within limit
=====================================  ===============  ===============

Not checked here: the shift paths' hold, which is repaired after the clock
tree.
