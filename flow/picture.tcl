# Layout picture

source $::env(FLOW_DIR)/read_design.tcl
read_def $::env(DEF)

# Draw cells, macros, pins and straps
save_image -width 2400 $::env(PNG)
puts "picture: wrote $::env(PNG)"
