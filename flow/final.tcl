# Final report set-up

# Give the upper straps their resistance
# The platform leaves M8 and M9 without resistance, which stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "Final report: M8 and M9 resistance set"
