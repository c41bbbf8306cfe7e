# OUTLINE
# The grade stands in for release 1.1's lane in the same floorplan, so it keeps that
# lane's outline, and with it the macro and pin places that follow from it.
set fixed_outline {1373.28 687.96}

# PINS
# Release 1.1's pins, from the abstract that make names in PIN_REFERENCE.
set pin_reference $::env(PIN_REFERENCE)
