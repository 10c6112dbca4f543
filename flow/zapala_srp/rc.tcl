# Zapala-SRP wire parasitics for estimates

source $platform_dir/setRC.tcl
