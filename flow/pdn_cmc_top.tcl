# Top grid: rails and straps in the strips, M7 straps over the whole die as the supply pins
# The partitions' abstracts block M1 to M6, so only M7 crosses them. The M6
# straps are twice as dense as in a partition: at 10.8 um the rows next to a
# partition's halo were 10 um from a VSS strap and dropped 2.7%.

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps start 1.5 um in: at 0.3 um, the via stacks of the first pair
# overlapped the M4 pins of the west edge (trace_record, trig_summary) and
# detailed routing left 24 shorts there (route-2).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
# Sign-off feeds each partition's current into the middle of its M6 pins,
# so the drop is that of the M6 pin from there to the nearest M7 strap of
# the net. With VDD every 10.8 um, bank 2's middle lay 4.3 um from one
# (3.5 mA a pin, 2.01% of drop, signoff-3 of the third pass); at 5.4 um no
# middle is more than 2.7 um away, which gives about 0.9%. M7 carried 0.04%
# of the top's global route.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
# Their M6 pins join the M7 straps. The default cut pitch of the M6 to M7
# vias breaks the deck's V6 spacing, hence the explicit pitch.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells $partitions -orient {R0 MY} -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
