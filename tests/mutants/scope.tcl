set rtl $::env(PROOF_RTL)
set role $::env(PROOF_ROLE)
set top $::env(PROOF_TOP)
set cells $::env(PROOF_CELLS)
set observers $::env(PROOF_OBSERVERS)
set differs $::env(PROOF_DIFFERS)
set boxes {fakeregfile_128x64 fakeram7_256x256 sad_partition droop_temp_sensor}

# READ
# The package comes first. The macros and the partition are black boxes, and the gate copy is read with MUTANT
# defined, which its observers use.
set sources [list $rtl/ms_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
    if {[file tail $file] ne "ms_pkg.sv"} { lappend sources $file }
}
lappend sources models/fakeram7_256x256.v models/fakeregfile_128x64.v models/ICGx2_ASAP7_75t_R.sv
if {$observers ne ""} { lappend sources $observers }
set options [list --keep-hierarchy --ignore-assertions --empty-blackboxes]
foreach box $boxes { lappend options --blackboxed-module $box }
if {$role eq "gate"} { lappend options -D MUTANT }
yosys read_slang {*}$options {*}$sources --top $top
yosys hierarchy -top $top
yosys proc

# SCOPE
# The named instances become one module whose ports are every signal that crosses its edge.
if {$cells ne ""} {
    set selection {}
    foreach cell $cells { lappend selection $top/$cell }
    yosys submod -name scope {*}$selection
    yosys hierarchy -top scope
} else {
    yosys rename $top scope
}
yosys flatten

# Black boxes become ports of the scope, so both copies see the same macro outputs.
set box_cells {}
foreach box $boxes { lappend box_cells scope/t:$box }
yosys expose -evert {*}$box_cells
yosys select -assert-none {*}$box_cells

# COMPARED SIGNALS
# Besides the outputs, the observers and every register outside the mutant's own list become outputs.
if {$observers ne ""} {
    yosys select -assert-min 1 scope/w:*u_proof_observer*.observed
    yosys expose scope/w:*u_proof_observer*.observed
    yosys memory_map
    yosys opt_clean
    set registers [list scope/w:*]
    foreach name $differs { lappend registers scope/w:$name %d }
    yosys expose -dff {*}$registers
}

yosys opt_clean
yosys rename scope $role
yosys write_rtlil -selected $::env(PROOF_OUT)
