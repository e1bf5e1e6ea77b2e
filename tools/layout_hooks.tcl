# Layout tool options beyond OpenROAD's, for the stage scripts under flow/

# The detailed router takes these nets first, so they get the tracks
# nearest their pins
proc route_first_options {nets} {
  return [list -first_nets $nets]
}
