# laypnr's own commands for a functional change on a routed database

# opens laypnr's session of edits, ahead of the first one
proc eco_open {} {
  follow_edits
}

# places the cells that the edits changed and routes the nets they touched, to detailed routes and
# extracted parasitics, and gives laypnr's summary
proc eco_route {rules} {
  set summary [follow_edits -detailed -extract_args [list -ext_model_file $rules -exact]]
  global_route -end_incremental
  return $summary
}
