# iommu_slice, functional mode with scan_en cut by a false path as well as held by case
# analysis, so that nothing from it is timed (a failing case of scan-enable)

source constraints/iommu_slice.func.sdc

set_false_path -from [get_ports scan_en]
