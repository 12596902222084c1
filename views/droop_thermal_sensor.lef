# Droop and thermal sensor, abstract
# Written from the requirement figures (10 x 16 um, signal pins on one edge, supply from above),
# so it is an estimate until the analog team's own abstract replaces it. The 16 um edge is the
# west edge. Signal pins are on M6, on the kit's M6 tracks when the macro's origin is on a
# multiple of 0.064 um in y, nine tracks apart. VDD and VSS are M7 stripes for the M8 mesh.
# Each pin's cut-out in the M6 obstruction leaves 0.072 um, the deck's spacing to wide metal,
# above and below the pin's own track, so a pin is met on that track from the west. M7 is
# obstructed over the whole block except the supply stripes, since a route that reached a pin
# from above could come back down to M6 only inside another pin's cut-out.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_thermal_sensor
  CLASS BLOCK ;
  FOREIGN droop_thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 16.000 ;
  SYMMETRY X Y R90 ;
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 0.768 0.320 0.800 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.344 0.320 1.376 ;
    END
  END data[1]
  PIN data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.920 0.320 1.952 ;
    END
  END data[2]
  PIN data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.496 0.320 2.528 ;
    END
  END data[3]
  PIN data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.072 0.320 3.104 ;
    END
  END data[4]
  PIN data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.648 0.320 3.680 ;
    END
  END data[5]
  PIN data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.224 0.320 4.256 ;
    END
  END data[6]
  PIN data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.800 0.320 4.832 ;
    END
  END data[7]
  PIN data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.376 0.320 5.408 ;
    END
  END data[8]
  PIN data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.952 0.320 5.984 ;
    END
  END data[9]
  PIN data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.528 0.320 6.560 ;
    END
  END data[10]
  PIN data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 7.104 0.320 7.136 ;
    END
  END data[11]
  PIN data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 7.680 0.320 7.712 ;
    END
  END data[12]
  PIN data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 8.256 0.320 8.288 ;
    END
  END data[13]
  PIN data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 8.832 0.320 8.864 ;
    END
  END data[14]
  PIN data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.408 0.320 9.440 ;
    END
  END data[15]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.984 0.320 10.016 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.560 0.320 10.592 ;
    END
  END enable
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 11.136 0.320 11.168 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 11.712 0.320 11.744 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 12.288 0.320 12.320 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 12.864 0.320 12.896 ;
    END
  END trim[3]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 13.440 0.320 13.472 ;
    END
  END trim[4]
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 14.016 0.320 14.048 ;
    END
  END trim[5]
  PIN trim[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 14.592 0.320 14.624 ;
    END
  END trim[6]
  PIN trim[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 15.168 0.320 15.200 ;
    END
  END trim[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.816 0.000 3.360 16.000 ;
        RECT 6.016 0.000 6.560 16.000 ;
        RECT 9.216 0.000 9.760 16.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 1.216 0.000 1.760 16.000 ;
        RECT 4.416 0.000 4.960 16.000 ;
        RECT 7.616 0.000 8.160 16.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 10.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 10.000 16.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 10.000 16.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 10.000 16.000 ;
    LAYER M6 ;
      RECT 0.416 0.000 10.000 16.000 ;
      RECT 0.000 0.000 0.416 0.696 ;
      RECT 0.000 0.872 0.416 1.272 ;
      RECT 0.000 1.448 0.416 1.848 ;
      RECT 0.000 2.024 0.416 2.424 ;
      RECT 0.000 2.600 0.416 3.000 ;
      RECT 0.000 3.176 0.416 3.576 ;
      RECT 0.000 3.752 0.416 4.152 ;
      RECT 0.000 4.328 0.416 4.728 ;
      RECT 0.000 4.904 0.416 5.304 ;
      RECT 0.000 5.480 0.416 5.880 ;
      RECT 0.000 6.056 0.416 6.456 ;
      RECT 0.000 6.632 0.416 7.032 ;
      RECT 0.000 7.208 0.416 7.608 ;
      RECT 0.000 7.784 0.416 8.184 ;
      RECT 0.000 8.360 0.416 8.760 ;
      RECT 0.000 8.936 0.416 9.336 ;
      RECT 0.000 9.512 0.416 9.912 ;
      RECT 0.000 10.088 0.416 10.488 ;
      RECT 0.000 10.664 0.416 11.064 ;
      RECT 0.000 11.240 0.416 11.640 ;
      RECT 0.000 11.816 0.416 12.216 ;
      RECT 0.000 12.392 0.416 12.792 ;
      RECT 0.000 12.968 0.416 13.368 ;
      RECT 0.000 13.544 0.416 13.944 ;
      RECT 0.000 14.120 0.416 14.520 ;
      RECT 0.000 14.696 0.416 15.096 ;
      RECT 0.000 15.272 0.416 16.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 1.144 16.000 ;
      RECT 1.832 0.000 2.744 16.000 ;
      RECT 3.432 0.000 4.344 16.000 ;
      RECT 5.032 0.000 5.944 16.000 ;
      RECT 6.632 0.000 7.544 16.000 ;
      RECT 8.232 0.000 9.144 16.000 ;
      RECT 9.832 0.000 10.000 16.000 ;
  END
END droop_thermal_sensor

END LIBRARY
