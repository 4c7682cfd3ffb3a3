# ----------------------------------------------------------------------------
# views_extract.tcl  Typical-corner extraction of the final database
# ----------------------------------------------------------------------------
set_thread_count $::env(VIEWS_THREADS)
read_db $::env(ODB_IN)
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
write_spef $::env(SPEF_OUT)
puts "views_extract: $::env(SPEF_OUT) with the nominal rules"
