# ============================================================================
# routed_picture.tcl : picture of the routed top for the run records
# ============================================================================

# Run from the checkout root with the database and picture as variables:
#   DB=.../6_final.odb OUT=runs/concentrator_routed.png [RESOLUTION=2.0] \
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/concentrator/routed_picture.tcl

read_db $::env(DB)

# Microns a pixel
set resolution 4.0
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}

# The image is drawn inside the GUI's own event loop, which save_image needs
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(OUT)
} false
