R04: the floorplan script at 2 and 5 tail banks
===============================================

The floorplan places banks by index into slots, so the same script must serve TAIL_BANKS from
2 to 5. We ran synthesis, floorplan, scan swap, grid and placement once at 2 and once at 5
banks. These runs used the RTL and flow as they stood before commit 1bd1d3c landed (placement
ended with repair_design, without the timing repair of R02B), so their slack only says how far
an unrepaired placement is from the clock, and nothing here was repeated on the committed flow.

===================== ===================== ==========================
figure                TAIL_BANKS = 2        TAIL_BANKS = 5
===================== ===================== ==========================
cells after synthesis 87,451                not recorded here (R01: 157,132)
macros                5                     11
die (um)              2126.25 x 1417.50     3118.50 x 2079.00
west column           757.44 um, 59.0%      507.36 um, 59.3%
bank columns          banks 0, 1: 1348.32   banks 0, 1: 920.16 um, 60.0%
                      um, 60.0%             banks 2, 3: 865.92 um, 60.0%
                                            bank 4 alone: 804.48 um, 32.2%
placed utilization    62%                   55%
WNS / TNS (ns), no    -0.066 / -0.293       -1.043 / -368.3
timing repair
===================== ===================== ==========================

Both floorplans were legal (every macro placed by instance name, R0 or MX, inside the core),
and the columns that hold two banks came out at 60%. A bank alone in its column (bank 4 at
five banks, bank 2 at three) leaves that column under-filled, which is the same open point as
in R02. At five banks the design is 157,000 cells, above the 150,000 that one sign-off run fits
on this machine at 130 nm.
