# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the bump layers
# M8 and M9 carry the supply at 1.6 um. Over the lanes the current comes down through
# M7 and M8 at a 5.4 um pitch and lands from M6 on each lane's M5 straps every 2.7 um.
# At half that density the floorplan's drop estimate was 3.7%. M6 and M7 straps stay
# narrow, because the top's buses cross the lanes on those layers.
# In the bands the M5 straps stand 5.76 um apart. Each pair drops via stacks from M2 to
# M5 on every rail, and at 2.88 um those stacks blocked about a tenth of the bands' M3
# tracks (top-route-3). The rails' own drop between stacks 5.76 um apart stays well
# under 0.1% at the bands' current density.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper via arrays apart
# pdngen's default arrays break the deck's V6 cut spacing and the M8 to M9 wire rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land on the lanes' M5 straps from M6
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells fgu_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# Reach the queue banks' M4 bars from straps of their own
# The banks keep M5 straps every 2.88 um: with the bands' 5.76 um, the floorplan's drop
# estimate at the banks rose from 1.27% to 1.92%.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
