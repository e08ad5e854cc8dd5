.. Written by scripts/kit_update.py (make kit-update) from the installed kit.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - group
     - cells
     - names (flavours)
   * - SLVT cell of the smallest drive strength of its function
     - 58
     - ``A2O1A1Ixp33`` (SL), ``AND2x2`` (SL), ``AND3x1`` (SL), ``AND4x1`` (SL), ``AND5x1`` (SL), ``AO211x2`` (SL), ``AO21x1`` (SL), ``AO22x1`` (SL), ``AO31x2`` (SL), ``AOI211xp5`` (SL), ``AOI21xp33`` (SL), ``AOI22xp33`` (SL), ``AOI31xp33`` (SL), ``BUFx2`` (SL), ``CKINVDCx5p33`` (SL), ``DFFASRHQNx1`` (SL), ``DFFHQNx1`` (SL), ``DFFHQx4`` (SL), ``DFFLQNx1`` (SL), ``DFFLQx4`` (SL), ``DHLx1`` (SL), ``DLLx1`` (SL), ``FAx1`` (SL), ``HAxp5`` (SL), ``HB1xp67`` (SL), ``HB2xp67`` (SL), ``HB3xp67`` (SL), ``HB4xp67`` (SL), ``INVxp33`` (SL), ``MAJIxp5`` (SL), ``MAJx2`` (SL), ``NAND2xp33`` (SL), ``NAND3xp33`` (SL), ``NAND4xp25`` (SL), ``NAND5xp2`` (SL), ``NOR2xp33`` (SL), ``NOR3xp33`` (SL), ``NOR4xp25`` (SL), ``NOR5xp2`` (SL), ``O2A1O1Ixp33`` (SL), ``OA211x2`` (SL), ``OA21x2`` (SL), ``OA22x2`` (SL), ``OA31x2`` (SL), ``OAI211xp5`` (SL), ``OAI21xp33`` (SL), ``OAI22xp33`` (SL), ``OAI31xp33`` (SL), ``OR2x2`` (SL), ``OR3x1`` (SL), ``OR4x1`` (SL), ``OR5x1`` (SL), ``SDFHx1`` (SL), ``SDFLx1`` (SL), ``TIEHIx1`` (SL), ``TIELOx1`` (SL), ``XNOR2xp5`` (SL), ``XOR2xp5`` (SL)
   * - AND-OR or OR-AND cell with more than four inputs
     - 132
     - ``A2O1A1O1Ixp25`` (L R SL), ``AO221x1`` (L R SL), ``AO221x2`` (L R SL), ``AO222x2`` (L R SL), ``AO322x2`` (L R SL), ``AO32x1`` (L R SL), ``AO32x2`` (L R SL), ``AO331x1`` (L R SL), ``AO331x2`` (L R SL), ``AO332x1`` (L R SL), ``AO332x2`` (L R SL), ``AO333x1`` (L R SL), ``AO333x2`` (L R SL), ``AO33x2`` (L R SL), ``AOI221x1`` (L R SL), ``AOI221xp5`` (L R SL), ``AOI222xp33`` (L R SL), ``AOI311xp33`` (L R SL), ``AOI321xp33`` (L R SL), ``AOI322xp5`` (L R SL), ``AOI32xp33`` (L R SL), ``AOI331xp33`` (L R SL), ``AOI332xp33`` (L R SL), ``AOI333xp33`` (L R SL), ``AOI33xp33`` (L R SL), ``OA221x2`` (L R SL), ``OA222x2`` (L R SL), ``OA331x1`` (L R SL), ``OA331x2`` (L R SL), ``OA332x1`` (L R SL), ``OA332x2`` (L R SL), ``OA333x1`` (L R SL), ``OA333x2`` (L R SL), ``OA33x2`` (L R SL), ``OAI221xp5`` (L R SL), ``OAI222xp33`` (L R SL), ``OAI311xp33`` (L R SL), ``OAI321xp33`` (L R SL), ``OAI322xp33`` (L R SL), ``OAI32xp33`` (L R SL), ``OAI331xp33`` (L R SL), ``OAI332xp33`` (L R SL), ``OAI333xp33`` (L R SL), ``OAI33xp33`` (L R SL)
   * - smallest clock-gate cell
     - 3
     - ``ICGx1`` (L R SL)
