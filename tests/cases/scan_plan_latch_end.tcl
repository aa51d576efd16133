# Bad input for the top's chain plan (flow/scan_plan.tcl): too few of the
# top's flops to follow every chain's last lockup latch. Passes only when the
# plan refuses it, after a plan of the present figures is accepted.
source [file join [pwd] flow scan_plan.tcl]

# Present figures
# Partition stages of core chains 0 to 6 as cmc_scan_links joins them, from
# the tracker's chains (1745, 1746, 1746, 1746) and a bank's (1272, 1273,
# 1273, 1273), with the top's 4091 core_clk flops.
set stages {3491 4764 3819 3818 3818 3818 3819}
set core_flops 4091
set tail 8
set shares [core_flop_shares $stages $core_flops $tail]
set lengths [lmap stage $stages share $shares {expr {$stage + $share}}]
puts "shares $shares"
puts "lengths $lengths"
if {[tcl::mathop::+ {*}$shares] != $core_flops} { error "the plan places [tcl::mathop::+ {*}$shares] of $core_flops core flops" }
foreach share $shares {
  if {$share < $tail} { error "a chain takes $share core flops, fewer than $tail" }
}

# Level: the chains below the longest within one stage of each other, and
# the longest with no more than its tail and one spare flop
set longest [lindex [lsort -integer $stages] end]
set levelled [lmap length $lengths stage $stages { if {$stage == $longest} continue; set length }]
if {[lindex [lsort -integer $levelled] end] - [lindex [lsort -integer $levelled] 0] > 1} {
  error "the chains below the longest differ by more than one stage: $lengths"
}
if {[lindex [lsort -integer $lengths] end] > $longest + $tail + 1} {
  error "the longest chain takes more of the top's flops than it needs: $lengths"
}

# Bad input: 50 core flops for seven chains of eight
if {![catch {core_flop_shares $stages 50 $tail} message]} {
  error "the plan accepted 50 core flops for seven chains: [core_flop_shares $stages 50 $tail]"
}
if {![string match "*would end on a lockup latch*" $message]} {
  error "the plan refused 50 core flops, but not for a chain ending on a lockup latch: $message"
}
puts "plan refused 50 core flops, as it must: $message"
