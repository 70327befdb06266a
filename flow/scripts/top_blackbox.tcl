# SLICE PARAMETERS
# OpenROAD's netlist reader takes no parameters on an instance. The slice is hardened with its
# defaults, so drop whatever the front end attached to each copy, loop variables included.
set dump [tee -q -s result.string dump t:rpb_slice]
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  setparam -unset $name t:rpb_slice
}

# STAGE 3 VALID, ONE COPY A REGION
# The ingress's I3 valids (one for each slice column) and the pass bus's stage 3 valid are the
# same register in function, and synthesis merges equal registers. The merged one then enabled
# both the pass bus's I4 gate and the ingress's write data gates, which the tree clones over the
# west strip, and the enable crossed the die (tree trial r5 on run p4 r3: -452.6 ps at 46 gate
# copies). Each keeps its own register, as the RTL has it. The processes become cells first so
# that the attribute lands on the registers.
yosys proc
setattr -set keep 1 rpb_ingress*/w:*i3_valid rpb_pass_bus*/w:stage_valid %u %ci1 {t:$*dff*} %i
set kept [tee -q -s result.string select -count rpb_ingress*/w:*i3_valid rpb_pass_bus*/w:stage_valid %u %ci1 {t:$*dff*} %i a:keep %i]
if {![regexp {(\d+) objects} $kept -> count] || $count != 5} {
  error "stage 3 valid registers: expected 5 kept, found '$kept'"
}

# REGIONAL RESET COPIES
# Each region's copy of the core reset distribution register loads the same value in the same
# cycle, and synthesis would merge them into the one register that p6 r1 placed in the west strip,
# 380 um and 1.1 ns of buffers from slice 4 (-552.9 ps at placement).
setattr -set keep 1 {rpb_reset_ctrl*/t:$*dff*}
set kept [tee -q -s result.string select -count rpb_reset_ctrl*/w:core_reset_n rpb_reset_ctrl*/w:west_reset_n \
  {rpb_reset_ctrl*/w:g_slice[*].copy_n} %u %u %ci1 {t:$*dff*} %i a:keep %i]
if {![regexp {(\d+) objects} $kept -> count] || $count != 10} {
  error "reset copies: expected 10 kept, found '$kept'"
}

# ACCEPT CONTEXT, ONE COPY A COLUMN
# The release FIFO returns the accepted cell's context to the slices from one register a slice
# column, which synthesis would merge back into the one register that reached all eight slices
# through one chain of repeaters (p7 r1 tree stage: -353.6 ps at u_slice_7/dr_accept_ctx[2]).
setattr -set keep 1 rpb_release_fifo*/w:dr_accept_ctx %ci1 {t:$*dff*} %i
set kept [tee -q -s result.string select -count rpb_release_fifo*/w:dr_accept_ctx %ci1 {t:$*dff*} %i a:keep %i]
if {![regexp {(\d+) objects} $kept -> count] || $count != 4} {
  error "accept context copies: expected 4 kept, found '$kept'"
}
