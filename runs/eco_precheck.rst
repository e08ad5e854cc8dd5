Frozen layout under the updated extraction
==========================================

Before the ECO we timed the frozen routed layout (commit ``3ad5d4d``, the same layout as the whole sign-off run of ``9b33794``) with the kit update's extraction rules, which carry 12% more capacitance on M2 to M7. The layout still holds the withdrawn cells, so the cells were timed with the kit's own Liberty. The run was::

    make kit-update
    signoff run signoff/iommu_slice_eco.toml -D eco=build/flow -D libs=/opt/orfs/flow/platforms/asap7/lib/NLDM \
        --only slack -j 4 --out build/signoff/eco_pre

which ``make eco-slack-frozen`` repeats. The paths through withdrawn cells come from the ECO's first steps (``build/eco/logs/0_frozen_spef.log`` and ``1_swap_odb.log``), which extract the same layout with the same rules in one session at SS and FF together.

Results
-------

Sign-off's slack check passed all 36 items. The kit's extraction column is from the whole run of ``runs/signoff_second.rst``.

=================  ======================  ======================  ==========
figure             kit extraction          updated extraction      change
=================  ======================  ======================  ==========
setup, func, SS    +55.7 ps                +45.2 ps                -10.5 ps
setup, func, TT                            +216.5 ps
setup, func, FF                            +297.3 ps
setup, shift, SS   +289.1 ps               +256.8 ps               -32.3 ps
hold, SS           +34.1 ps                +35.4 ps                +1.3 ps
hold, TT                                   +21.3 ps
hold, FF           +13.7 ps                +14.7 ps                +1.0 ps
=================  ======================  ======================  ==========

Hold is the same in both modes. The worst setup path at SS runs from the engine check port into the check skid buffer, through one of the withdrawn ``AO32x1`` cells and four hold buffers::

    Startpoint: eng_chk_valid (input port clocked by core_clk)
    Endpoint: u_frontend.u_chk.data[2]$_DFFE_PP_
      0.0641    1.1425 v _079618_/Y (AO32x1_ASAP7_75t_R)
      0.0391    1.2711 v hold27309/Y (BUFx4_ASAP7_75t_R)
                1.3163   data required time
                0.0452   slack (MET)

Of the 19,734 withdrawn instances, the flow's own session found that the worst setup path of the design passes through them (+37.9 ps at SS on its extraction, ``u_tlb.index[12]``), and 21 of the 19,492 AND-OR and OR-AND cells lie on paths with less than 50 ps of setup slack. Hold through withdrawn cells is +62.4 ps at SS and +22.6 ps at FF, at the tracker way macro's write data.

What it means
-------------

The extra capacitance alone costs 10.5 ps of functional setup at SS, which the placement's 50 ps repair margin was meant to cover, and the layout still closes with +45.2 ps. Hold does not move. The swaps are the larger risk: every path through a split cell gains a stage, and the worst path already runs through one, so the ECO must repair setup on the updated extraction rather than count on this margin.

Not checked here: the other sign-off checks of the frozen layout under the updated kit, which cannot pass while it holds withdrawn cells.
