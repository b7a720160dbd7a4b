#!/usr/bin/env python3
import pathlib

FOLDER = pathlib.Path(__file__).resolve().parent
UNITS = 1000
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 30 ;
END case_partition

MACRO case_memory
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4 BY 10 ;
END case_memory

END LIBRARY
"""


def dbu(value):
    return int(round(value * UNITS))


def rows(core):
    x1, y1, x2, y2 = core
    sites = int((x2 - x1) / SITE_WIDTH)
    count = int(round((y2 - y1) / ROW_HEIGHT))
    return "".join(f"ROW row_{index} asap7sc7p5t {dbu(x1)} {dbu(y1 + index * ROW_HEIGHT)} "
                   f"{'FS' if index % 2 else 'N'} DO {sites} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;\n"
                   for index in range(count))


def design(name, die, core, components, blockages=""):
    text = (f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {name} ;\n"
            f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;\n")
    text += rows(core)
    text += f"COMPONENTS {len(components)} ;\n"
    for instance, master, place in components:
        text += f"- {instance} {master}" + (f" + FIXED ( {dbu(place[0])} {dbu(place[1])} ) N" if place else "") + " ;\n"
    text += "END COMPONENTS\n" + blockages + "END DESIGN\n"
    return text


# A partition far below 53%: 40 flops beside a macro and a hard blockage over its channel.
partition = [("u_memory", "case_memory", (14.0, 5.0))] + [(f"u_flop_{index}", "DFFHQNx1_ASAP7_75t_R", None)
                                                          for index in range(40)]
channel = f"BLOCKAGES 1 ;\n- PLACEMENT RECT ( {dbu(12.0)} {dbu(5.0)} ) ( {dbu(14.0)} {dbu(15.0)} ) ;\nEND BLOCKAGES\n"

# A top whose partitions leave channels of 15 and 14 um.
top = [("u_west", "case_partition", (2.0, 2.0)), ("u_east", "case_partition", (57.0, 2.0)),
       ("u_north", "case_partition", (2.0, 46.0))]

(FOLDER / "case.lef").write_text(LEF)
(FOLDER / "partition.def").write_text(design("case_partition", (20.0, 20.0), (1.08, 1.08, 18.9, 18.9), partition, channel))
(FOLDER / "top.def").write_text(design("case_top", (100.0, 80.0), (1.08, 1.08, 98.9, 78.9), top))
