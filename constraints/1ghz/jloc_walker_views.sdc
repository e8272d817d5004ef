# Walker constraints of the 1.0 GHz grade for its timing views: the flow's mode, with scan paths
# live, and no drivers on the inputs
set views 1
source [file join [file dirname [info script]] jloc_walker.sdc]
