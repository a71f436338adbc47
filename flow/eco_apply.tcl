# ECO patch on a placed database

foreach name {ECO_APPLY_DB ECO_APPLY_EDITS ECO_APPLY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL eco-apply: $name is not set"
    exit 1
  }
}
read_db $::env(ECO_APPLY_DB)
source $::env(ECO_APPLY_EDITS)

# Connect the new cells' supply pins
global_connect
write_db $::env(ECO_APPLY_OUT)
puts "eco-apply: $::env(ECO_APPLY_EDITS) applied to $::env(ECO_APPLY_DB), written to $::env(ECO_APPLY_OUT)"
