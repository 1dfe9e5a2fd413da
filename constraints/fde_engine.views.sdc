# functional constraints for the block's timing models, without the input drivers
set timing_model 1
source [file join [file dirname [info script]] fde_engine.func.sdc]
