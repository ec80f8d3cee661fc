# ---------------------------------------------------------------------------
# extract.tcl    Routed parasitics with the kit's rules and cut resistances
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# The platform's RC script leaves a tenth of the technology LEF's cut
# resistance on every via layer, so the LEF's values are set again here.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
