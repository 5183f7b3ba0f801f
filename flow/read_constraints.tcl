# Constraints, read again

# Stages after the floorplan load the constraints written by it. Read the
# implementation constraints again, so that a change to them reaches repair.
source $::env(MATUTUM_SDC)
