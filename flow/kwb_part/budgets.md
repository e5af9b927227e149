# Partition port budgets

Every partition port faces a register in the top. Inputs come straight from a top register placed within 40 um of the partition pin, with no logic between, and outputs go straight into a top register just as close. The budgets below are what that register and wire take out of the cycle, counted from the mean clock arrival at the partition's own registers, as sign-off counts them. They hold in both modes, since only the period changes.

## Clock plan

We take the clock plan of the specification at SS:

- The partition clock pin is reached at 230 ps, and the partition's registers at 160 to 240 ps after the pin, so their mean is near 430 ps.
- Top registers that launch into a partition sit late in the 380 to 480 ps window (430 to 480 ps). Partition registers that capture them sit early.
- Top registers that capture partition outputs sit early in the window (380 to 430 ps).
- The top's trunk is shared up to about 150 ps. The clock paths past that point are not shared, so they carry the 5% derate: up to 330 ps on a top register, 80 ps on the way to the partition pin.

Clock-to-output, setup and hold are those of SDFHx1 (LVT) driving 8 fF, which is 40 um of wire (0.17 fF/um) and one flop input. The wire itself adds under 3 ps.

## Inputs

| Term | Max (SS) | Min (FF) |
|---|---|---|
| Launching top register against the partition mean | +50 ps (480) | 0 ps (430) |
| Derate on the unshared clock paths | +20 ps | -18 ps |
| Clock to QN of the top register | +104 ps (98.5 x 1.05) | +45 ps (47.5 x 0.95) |
| 40 um of wire | +3 ps | 0 ps |
| Sum | 177 ps | 27 ps |
| SDC | **180 ps** | **0 ps** |

The minimum is set to 0 rather than 27 ps, which leaves margin for a launching register that lands early in the window.

## Outputs

| Term | Max (SS) | Min (FF) |
|---|---|---|
| Capturing top register against the partition mean | +50 ps (380) | 0 ps (430) |
| Derate on the unshared clock paths | +16 ps | +18 ps |
| Setup or hold of the top register | +44 ps | +2 ps |
| 40 um of wire | +3 ps | 0 ps |
| Sum | 113 ps | 20 ps |
| SDC | **115 ps** | **-20 ps** |

A negative minimum output delay means that the output must still hold 20 ps after the mean clock edge.

## Scan and test ports

`scan_in`, `scan_out`, `scan_en` and `test_mode` run straight between top pins and the partition, with no register on the way. Their budget is the top's own (424 ps in function, 4 ns in shift) plus up to 150 ps of buffered wire across the top: 600 ps in function and 4.6 ns in shift, minimum 0.

## Drivers and loads

Inputs are driven by `BUFx2_ASAP7_75t_L` and outputs see 8 fF. The timing views of the partition are written without drivers.

## Summary

| Ports | Mode | Input max, min | Output max, min |
|---|---|---|---|
| data and control | both | 180 ps, 0 ps | 115 ps, -20 ps |
| `scan_in`, `scan_en`, `test_mode`, `scan_out` | func | 600 ps, 0 ps | 600 ps, 0 ps |
| `scan_in`, `scan_en`, `test_mode`, `scan_out` | shift | 4600 ps, 0 ps | 4600 ps, 0 ps |
