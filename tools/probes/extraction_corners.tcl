# Probe (run record r25, "Extraction read once or per corner"): hold at FF
# and SS and setup at SS of a routed partition, with the slow and the fast
# corner loaded as the route stage loads them, on the session's extraction,
# on that extraction written out and read back once for each corner, and read
# back once for both. Run from the project's root:
#   DB=build/window_proc/route/window_proc.odb OUT=DIR \
#     laypnr -threads 4 -no_splash -exit tools/probes/extraction_corners.tcl
source flow/common/kit.tcl
source flow/window_proc/settings.tcl
pin_threads
set out $::env(OUT)
file mkdir $out
set ::clock_tree_built 1
open_stage_corners $::env(DB) $macro_masters $macro_masters $func_sdc
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $func_sdc
proc figures {label} {
  puts [format "%-18s hold fast %.2f ps, hold slow %.2f ps, setup slow %.2f ps" $label \
    [worst_slack -min -scene fast] [worst_slack -min -scene slow] [worst_slack -max -scene slow]]
  report_checks -path_delay min -scene fast -format end -group_path_count 5
}
figures "in session"
write_spef $out/window_proc.spef
read_spef -corner slow $out/window_proc.spef
read_spef -corner fast $out/window_proc.spef
figures "per corner"
read_spef $out/window_proc.spef
figures "once"
