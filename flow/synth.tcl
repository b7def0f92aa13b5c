# Synthesis of barograph_chip (yosys -c)
yosys -import
source [file dirname [info script]]/settings.tcl

set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir

set liberty_slow $corner_libs(slow)
set liberty_args {}
foreach lib $liberty_slow {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Kit cells, pads and SRAMs as black boxes
foreach lib $liberty_slow {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set blackboxes {}
foreach lib $liberty_slow {
  set handle [open $lib]
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
    lappend blackboxes --blackboxed-module $name
  }
  close $handle
}
read_slang -D SYNTHESIS --top $design_top --keep-hierarchy --ignore-assertions \
  -I $::env(RTL_INCLUDE) {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Each pin slice stays a module, so that its cells carry its instance name into
# the floorplan, where they are held to the pin's region.
synth -top $design_top -run :fine
set modules [tee -q -s result.string select -list-mod *]
foreach module $keep_modules {
  set copies [lsearch -all -inline -glob $modules "$module\$*"]
  if {[llength $copies] == 0} {
    error "module $module is missing from the design"
  }
  setattr -mod -set keep_hierarchy 1 {*}$copies
}
flatten
opt_clean -purge

# Adders and comparators as Han-Carlson prefix trees. The default ripple carry
# of the 40-bit running-time sum alone takes 8.4 ns at the slow corner.
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast

synth -top $design_top -run fine:

# Fine clock gates below the RTL's own gates. SCE is tied low here and joined to
# the scan enable in the scan stage, after the netlist is in the database.
clockgate -pos $icg_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $icg_min_flops
chformal -remove
delete t:\$print

# Flops keep their register names through mapping
splitnets
yosys rename -wire t:*DFF*
opt -purge

dfflibmap {*}$liberty_args {*}$dont_use_args
opt

setundef -zero
set abc_constraints $out_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script [file dirname [info script]]/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $abc_constraints -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

tee -o $out_dir/check.txt check
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_top.v

# Cell counts and standard-cell area, flat, with and without the buffers that
# mapping added (the floorplan removes them)
tee -o $out_dir/stat.txt stat -top $design_top {*}$liberty_args
setattr -mod -unset keep_hierarchy *
flatten
proc cell_count {selection} {
  return [llength [tee -q -s result.string select -list {*}$selection]]
}
proc cell_area {selection} {
  set file $::out_dir/area.txt
  tee -q -o $file stat {*}$::liberty_args {*}$selection
  set handle [open $file]
  set report [read $handle]
  close $handle
  if {![regexp {Chip area for (?:top )?module '[^']*': ([0-9.]+)} $report -> area]} {
    error "no area in the statistics of $selection"
  }
  return $area
}
set logic "t:sg13g2_* t:sg13g2_IOPad* %d"
set buffers t:sg13g2_buf_*
set counts [list \
  cells_with_buffers [cell_count $logic] \
  cells_without_buffers [expr {[cell_count $logic] - [cell_count $buffers]}] \
  buffers [cell_count $buffers] \
  flops [cell_count t:sg13g2_*df*] \
  clock_gates [cell_count t:$icg_cell] \
  area_with_buffers_um2 [cell_area $logic] \
  area_without_buffers_um2 [format %.1f [expr {[cell_area $logic] - [cell_area $buffers]}]] \
  pads [cell_count t:sg13g2_IOPad*] \
  macros [cell_count t:$sram_cell]]
set handle [open $out_dir/counts.txt w]
foreach {label value} $counts {
  puts $handle "$label $value"
  puts "COUNT $label $value"
}
close $handle
