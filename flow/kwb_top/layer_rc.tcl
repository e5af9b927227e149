# UPPER METALS
# The platform gives M8 and M9 no resistance, which stops the IR drop
# analysis of the final report (PSM-0021). Values from the kit's extraction
# rules, in the units of the platform's own settings.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
