# ----------------------------------------------------------------------------
# route_eco_r11.txt    Wire edits for the routed layout of run r11
# ----------------------------------------------------------------------------
#
# Each edit line is: net, old routing statement, new routing statement, as in
# DEF. Each 'check' line gives the box (database units) in which the detailed
# router's rule check must find no marker after the edits.
#
# The edits below belong to the routed layout of run r11. Detailed placement
# does not repeat exactly, so on another routed layout none of their old
# statements is found and route_eco.tcl leaves them out.
#
# Run r11 (commit 7e8b54f): the router ended with no marker, but the rule check
# of the sign-off run found five on M4 at (283.856, 9.132) um: end-of-line
# spacing and keep-out between a min-area patch of _081180_ (ending at
# 283.850 um) and the via landing of _081080_ (from 283.861 um), on the track
# y = 9.132 um. The patch is there because moving it left brings the via
# landing of _081180_ within corner spacing of _019620_ and _001050_ on the
# tracks above and below, which the same check showed. _081080_ instead drops
# from M4 y = 9.324 to M4 y = 9.132 on the next M5 track, x = 283.932
# instead of 283.884 um, which leaves 59 nm to the patch; the wire length is
# unchanged.

_081080_ {M4 ( 282321 9324 ) ( 283884 * )} {M4 ( 282321 9324 ) ( 283932 * )}
_081080_ {M5 ( 283884 9132 ) ( * 9324 )}   {M5 ( 283932 9132 ) ( * 9324 )}
_081080_ {M4 ( 283884 9132 ) ( 288492 * )} {M4 ( 283932 9132 ) ( 288492 * )}
_081080_ {M4 ( 283884 9324 ) VIA45}        {M4 ( 283932 9324 ) VIA45}
_081080_ {M4 ( 283884 9132 ) VIA45}        {M4 ( 283932 9132 ) VIA45}
check _081080_ {283300 8700 284500 9600}
