# Bad case: a FIFO macro turned by 90 degrees
set expected "is turned"
set inst [lindex [instances_of fakeregfile_64x64] 0]
$inst setPlacementStatus PLACED
$inst setOrient R90
check_macros
