# Walker constraints for its timing views: functional mode without drivers
set views 1
source [file join [file dirname [info script]] jloc_walker.sdc]
