# Floorplan and scan check at global placement

# Record the flow's settings in the database
# The checker reads them back from any later database of the level.
set block [ord::get_db_block]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS PLACE_DENSITY GPL_TIMING_DRIVEN} {
  if {![info exists ::env($name)]} {
    continue
  }
  set property [odb::dbStringProperty_find $block flow.$name]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block flow.$name $::env($name)
  } else {
    $property setValue $::env($name)
  }
}

# Gather facts in a session of its own
# The SDC is read afresh there, so that a name matching nothing shows.
set ::env(FACTS_ODB) $::env(OBJECTS_DIR)/3_3_place_gp_check.odb
set ::env(FACTS_SDC) $::env(TIMING_SDC)
set ::env(FACTS_JSON) $::env(REPORTS_DIR)/3_3_place_gp_facts.json
write_db $::env(FACTS_ODB)
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $::env(COMMON_FLOW)/floorplan_facts.tcl \
  | grep -v "^read_liberty" >@ stdout 2>@ stderr

# Judge them
exec $::env(PYTHON_EXE) $::env(FLOORPLAN_CHECK) --targets $::env(FLOORPLAN_TARGETS) \
  --facts $::env(FACTS_JSON) --stage gpl >@ stdout 2>@ stderr
