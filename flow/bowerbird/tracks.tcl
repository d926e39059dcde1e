# ROUTING TRACKS
# The platform's tracks, with the M4 grid moved so that the slices' pins lie on it. The slice's pins
# are 0.024 um wide on its own M4 tracks (0.012 um and then every 0.048 um from its origin), and the
# south slices stand on the core's lower edge. On the platform's grid they
# sat half a pitch off the top's tracks, and the router found no access point on the first pin of each
# slice (DRT-0073). macros.tcl stands the north slices a whole number of pitches above the south ones.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M4]
set pitch [expr {round(0.048 * $dbu)}]
set slice_track [expr {round(0.012 * $dbu)}]
set offset [expr {([[$block getCoreArea] yMin] + $slice_track) % $pitch}]
odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {$offset / double($dbu)}] -y_pitch 0.048
puts "M4 tracks: every 0.048 um from [expr {$offset / double($dbu)}] um, on the south slices' pins."
