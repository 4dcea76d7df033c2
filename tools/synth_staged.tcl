# tools/synth.tcl with its inner stages kept for the equivalence checker:
# gatesyn tools/synth_staged.tcl STAGES_DIR TOP OUTPUT_DIR SDC "BLACK_BOXES" FILES..

set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_unstaged
proc synthesize {args} {
  synthesize_unstaged -stages $::stages_dir {*}$args
}

source tools/synth.tcl
