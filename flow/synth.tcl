# ----------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of the scc block at the SS corner
# ----------------------------------------------------------------------

yosys -import
source flow/config.tcl
source flow/kit.tcl

set out        $::env(FLOW_OUT)
set libraries  [liberty_files $synth_corner]
set flop_lib   [lsearch -inline -glob $libraries *SEQ_[lindex $vt_flavours 0]VT_*]

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $libraries {
  lappend liberty_args -liberty $lib
}

# Cells and SRAMs as black boxes, so instantiated clock gates stay
foreach lib $libraries {
  read_liberty -lib $lib
}

# RTL from the design description
read_slang --top $design_name -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design_name

# Flops are marked keep until they are mapped, because opt_merge would join
# RTL registers with equal inputs (evict_slot and fill_slot, for example) and
# leave the sign-off's register correspondence without a flop for one of them.
yosys proc
setattr -set keep 1 {t:$*dff*}

# Generic synthesis with Kogge-Stone carry chains. The kit's full-adder cells
# stay unused and ABC maps once, after the flops, because the stock adder map
# leaves 800 ps stages short at the slow corner.
synth -top $design_name -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops keep their register names for equivalence
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use

# Unread flops removed once mapped
setattr -unset keep t:DFF*
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
abc -script $abc_script {*}$liberty_args {*}$dont_use -constr $out/abc.constr

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $out/1_synth.check check
tee -o $out/1_synth.stat stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
