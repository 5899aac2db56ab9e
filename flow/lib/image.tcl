# Layout picture

read_db $::env(DATABASE)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1000.0}]

# Show cells, macros and pins without the wires, about 1,000 pixels tall. The
# display controls work only inside the GUI, so the picture is taken there.
gui::show "
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Misc/Instances/Pins} visible false
  save_image -resolution $resolution $::env(IMAGE)
" false
puts "image: wrote $::env(IMAGE)"
