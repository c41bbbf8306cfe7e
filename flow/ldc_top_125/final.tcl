# The final extraction, which the timing views and the own checks read, takes the kit's
# via resistance, as the ECO's rounds do.
set extraction_vias kit
