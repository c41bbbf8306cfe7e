# PINS
# Release 1.1's pins, from the abstract that make names in PIN_REFERENCE. The outline
# follows from the lane's, which the grade keeps.
set pin_reference $::env(PIN_REFERENCE)
