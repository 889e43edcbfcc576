# Power layers' resistance

# Give M8 and M9 the extraction rules' values
# The platform leaves them without resistance, which stops the drop analysis
# of the final report, and the top carries its supply on both.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
