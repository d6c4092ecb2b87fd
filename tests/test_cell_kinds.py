import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

CELLS_LEF = """\
VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
      RECT 0 0 1 1 ;
    END
  END A
  OBS
    LAYER M1 ;
    RECT 0 0 1 1 ;
  END
END BUFx2_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_SL
MACRO FEEDx1_ASAP7_75t_R
  CLASS CORE FEEDTHRU ;
  SIZE 0.054 BY 0.27 ;
END FEEDx1_ASAP7_75t_R
MACRO SHIELD
  CLASS COVER BUMP ;
  SIZE 1 BY 1 ;
END SHIELD
MACRO GUARD
  CLASS RING ;
  SIZE 1 BY 1 ;
END GUARD
MACRO PADIN
  CLASS PAD INPUT ;
  SIZE 1 BY 1 ;
END PADIN
MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END AND2x2_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.242 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO DLLx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
END DLLx1_ASAP7_75t_R
MACRO ICGx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.026 BY 0.27 ;
END ICGx2_ASAP7_75t_R
MACRO TIEHIx1_ASAP7_75t_R
  CLASS CORE TIEHIGH ;
  SIZE 0.162 BY 0.27 ;
END TIEHIx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO ENDCAP_ASAP7_75t_R
  CLASS ENDCAP PRE ;
  SIZE 0.108 BY 0.27 ;
END ENDCAP_ASAP7_75t_R
MACRO ANTENNAx1_ASAP7_75t_R
  CLASS CORE ANTENNACELL ;
  SIZE 0.108 BY 0.27 ;
END ANTENNAx1_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_R
END LIBRARY
"""

SRAM_LEF = """\
VERSION 5.7 ;
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS
MACRO ram_8x8
  PROPERTY width 8 ;
  SIZE 10 BY 20 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
      RECT 0 0 1 1 ;
    END
    PORT
      CLASS CORE ;
      LAYER M4 ;
      RECT 0 2 1 3 ;
    END
  END clk
END ram_8x8
MACRO soft_8x8
  CLASS BLOCK SOFT ;
  SIZE 5 BY 5 ;
END soft_8x8
END LIBRARY
"""

NETLIST = """\
module blk(clk, a, y);
  input clk;
  input a;
  output y;
  AND2x2_ASAP7_75t_R _101_ (
    .A(a), .B(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \\u_core.state[0]$_DFF_P_  (
    .CLK(clk), .D(n1), .QN(y));
  ICGx2_ASAP7_75t_R \\u_gate.u_icg  (.CLK(clk), .ENA(a), .SE(a), .GCLK(g));
  DLLx1_ASAP7_75t_R _102_ (.CLK(clk), .D(a), .Q(n2));
  INVx1_ASAP7_75t_SL _103_ (.A(n2), .Y(n3));
  ram_8x8 \\u_ram.u_macro  (.clk(g));
endmodule
"""

# Every kind once, a flop swapped for its scan twin under its own name and a component written
# over two lines.
COMPONENTS = """\
    - _101_ AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.state\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - _102_ DLLx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - u_ram.u_macro ram_8x8 + FIXED ( 5000 0 ) N ;
    - _103_ INVx1_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
    - remap7 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - u_ram.u_macro_17 TIEHIx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - output4 BUFx2_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - max_length12 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - rebuffer9 INVx1_ASAP7_75t_SL + PLACED ( 1944 0 ) N ;
    - hold20 BUFx2_ASAP7_75t_R + PLACED ( 2268 0 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
    - sram_clock_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2916 0 ) N ;
    - spine_clk_root_tap_3 BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - spine_gate_copy_1 ICGx2_ASAP7_75t_R + PLACED ( 3564 0 ) N ;
    - scan_enable_buffer_0_5 BUFx2_ASAP7_75t_R + PLACED ( 3888 0 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4212 0 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
    - eco_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
    - spine_trim_1 BUFx2_ASAP7_75t_R
      + PLACED ( 5184 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_2 ENDCAP_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1350 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 1080 ) N ;
    - ANTENNA_3 ANTENNAx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 1080 ) N ;
"""


def layout(components, design="blk", declared=None, end=True):
    lines = components.splitlines()
    count = declared if declared is not None else sum(line.lstrip().startswith("-")
                                                      for line in lines)
    text = f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nDESIGN {design} ;\nUNITS DISTANCE MICRONS 1000 ;\n"
    text += f"COMPONENTS {count} ;\n{components}"
    if end:
        text += "END COMPONENTS\nNETS 0 ;\nEND NETS\nEND DESIGN\n"
    return text


def run(tmp_path, *layouts, netlist=NETLIST, options=()):
    lefs = tmp_path / "lef"
    lefs.mkdir(exist_ok=True)
    (lefs / "cells.lef").write_text(CELLS_LEF)
    (lefs / "ram_8x8.lef").write_text(SRAM_LEF)
    command = [sys.executable, str(ROOT / "scripts" / "cell_kinds.py"), "--lef-dir", str(lefs),
               *options]
    if netlist:
        (tmp_path / "blk.v").write_text(netlist)
        command += ["--netlist", str(tmp_path / "blk.v")]
    paths = []
    for index, text in enumerate(layouts):
        path = tmp_path / f"stage{index}.def"
        path.write_text(text)
        paths.append(str(path))
    return subprocess.run(command + paths, capture_output=True, text=True, timeout=60)


def row(output, kind):
    for line in output.splitlines():
        if line.startswith(kind + "  "):
            return line[len(kind):].split()
    raise AssertionError(f"no row {kind} in\n{output}")


def test_every_kind_once(tmp_path):
    result = run(tmp_path, layout(COMPONENTS))
    assert result.returncode == 0, result.stdout + result.stderr
    cells = result.stdout.split("area (um2)")[0]
    areas = result.stdout.split("area (um2)")[1]
    expected = {"logic": 3, "latches": 1, "clock gates": 2, "rebuilt logic": 1, "tie cells": 1,
                "port buffers": 2, "design-rule repair": 1, "rebuffering": 1, "hold repair": 1,
                "clock tree": 2, "clock spine": 1, "scan stitch buffers": 2,
                "scan lockup latches": 1, "ECO": 2, "macros": 1, "taps and end caps": 2,
                "fillers and decaps": 1, "physical-only, other": 1, "unclassified": 0,
                "total": 26}
    for kind, count in expected.items():
        assert row(cells, kind)[-1] == f"{count:,}", kind
    assert row(cells, "logic")[0] == "3"
    assert row(cells, "latches")[0] == "1"
    assert row(cells, "total")[0] == "6"
    assert row(areas, "logic")[-1] == "0.5"
    assert row(areas, "macros")[-1] == "200.0"
    assert row(areas, "port buffers")[-1] == "0.2"
    assert "stage0: 6 of the 6 synthesized cells under their own names, 0 gone" in result.stdout
    assert "21 less macros and physical-only" in result.stdout
    assert "5 synthesized less macros, growth +320.0%" in result.stdout
    assert "CHECK cell_kinds PASS stage0 0 unclassified (limit 0)" in result.stdout


def test_stages_side_by_side_as_a_list_table(tmp_path):
    earlier = layout(COMPONENTS.split("    - remap7")[0])
    result = run(tmp_path, earlier, layout(COMPONENTS), options=["--rst", "--labels", "place,eco"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.startswith(".. list-table::\n   :header-rows: 1\n")
    assert "   * - kind\n     - synthesized\n     - place\n     - eco\n     - eco area (um2)\n" \
        in result.stdout
    assert "   * - hold repair\n     - 0\n     - 0\n     - 1\n     - 0.1\n" in result.stdout
    assert "   * - macros\n     - 1\n     - 1\n     - 1\n     - 200.0\n" in result.stdout
    assert "   * - all components\n     - 6\n     - 6\n     - 26\n     - 202.5\n" in result.stdout
    assert "   * - less macros and physical-only\n     - 5\n     - 5\n     - 21\n     - 2.4\n" \
        in result.stdout

    # A kind that only the netlist holds still gets its row.
    latch = "    - _102_ DLLx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;\n"
    without_latch = layout(COMPONENTS.replace(latch, ""))
    result = run(tmp_path, without_latch, options=["--rst"])
    assert "   * - latches\n     - 1\n     - 0\n" in result.stdout


def test_final_layout_takes_its_folder_as_label(tmp_path):
    final = tmp_path / "final"
    final.mkdir()
    (final / "blk.def").write_text(layout(COMPONENTS))
    result = run(tmp_path, options=[str(final / "blk.def")])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CHECK cell_kinds PASS final 0 unclassified (limit 0)" in result.stdout

    result = run(tmp_path, layout(COMPONENTS), options=["--labels", "place,route"])
    assert result.returncode == 1
    assert "2 labels for 1 layouts" in result.stderr


def test_unknown_name_is_listed_and_fails(tmp_path):
    text = layout(COMPONENTS + "    - mystery_5 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"
                  "    - input9 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "stage0: unclassified mystery_5 BUFx2_ASAP7_75t_R" in result.stdout
    assert "stage0: unclassified input9 DFFHQNx1_ASAP7_75t_R" in result.stdout
    assert row(result.stdout, "unclassified")[-1] == "2"
    assert row(result.stdout, "total")[-1] == "28"
    assert "CHECK cell_kinds FAIL stage0 2 unclassified (limit 0)" in result.stdout

    one_allowed = run(tmp_path, text, options=["--max-unclassified", "1"])
    assert one_allowed.returncode == 1
    assert "CHECK cell_kinds FAIL stage0 2 unclassified (limit 1)" in one_allowed.stdout

    allowed = run(tmp_path, text, options=["--max-unclassified", "2", "--list-limit", "1"])
    assert allowed.returncode == 0
    assert "stage0: 1 more unclassified (--list-limit)" in allowed.stdout
    assert "unclassified mystery_5" in allowed.stdout
    assert "unclassified input9" not in allowed.stdout


def test_without_netlist_synthesized_cells_are_unclassified(tmp_path):
    result = run(tmp_path, layout(COMPONENTS), netlist=None)
    assert result.returncode == 1
    assert row(result.stdout, "unclassified")[-1] == "5"
    assert "no netlist given" in result.stdout


def test_unknown_master_fails(tmp_path):
    text = layout(COMPONENTS + "    - hold21 BUFx99_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "CHECK cell_kinds FAIL not run (limit 0)" in result.stdout
    assert "hold21 is a BUFx99_ASAP7_75t_R, which no LEF file gives" in result.stderr


def test_truncated_components_fail(tmp_path):
    cut = COMPONENTS.split("      + PLACED ( 5184 0 ) N ;")[0]
    result = run(tmp_path, layout(cut, declared=26, end=False))
    assert result.returncode == 1
    assert "CHECK cell_kinds FAIL not run" in result.stdout
    assert "has no END in the component from line" in result.stderr


def test_count_short_of_the_header_fails(tmp_path):
    result = run(tmp_path, layout(COMPONENTS, declared=27))
    assert result.returncode == 1
    assert "26 components read, 27 declared" in result.stderr


def test_component_without_semicolon_fails(tmp_path):
    text = COMPONENTS.replace("remap7 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;",
                              "remap7 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N")
    result = run(tmp_path, layout(text))
    assert result.returncode == 1
    assert "component with no closing semicolon" in result.stderr


def test_netlist_of_another_design_fails(tmp_path):
    result = run(tmp_path, layout(COMPONENTS, design="other"))
    assert result.returncode == 1
    assert "design other, but the netlist is of blk" in result.stderr


def test_conflicting_or_truncated_lef_fails(tmp_path):
    lefs = tmp_path / "lef"
    lefs.mkdir()
    (lefs / "zz_other.lef").write_text("MACRO BUFx2_ASAP7_75t_R\n  CLASS CORE ;\n"
                                       "  SIZE 0.486 BY 0.27 ;\nEND BUFx2_ASAP7_75t_R\n")
    result = run(tmp_path, layout(COMPONENTS))
    assert result.returncode == 1
    assert "MACRO BUFx2_ASAP7_75t_R differs from an earlier LEF" in result.stderr

    (lefs / "zz_other.lef").write_text(CELLS_LEF.split("END BUFx2_ASAP7_75t_R")[0])
    result = run(tmp_path, layout(COMPONENTS))
    assert result.returncode == 1
    assert "MACRO BUFx2_ASAP7_75t_R has no END" in result.stderr

    (lefs / "zz_other.lef").write_text("MACRO BUFx9_ASAP7_75t_R\n  CLASS CORE ;\n"
                                       "END BUFx9_ASAP7_75t_R\n")
    result = run(tmp_path, layout(COMPONENTS))
    assert result.returncode == 1
    assert "MACRO BUFx9_ASAP7_75t_R has no CLASS or SIZE" in result.stderr


def test_bad_netlist_or_repeated_component_fails(tmp_path):
    cases = {
        "more than one module": NETLIST + "module spare(a);\n  input a;\nendmodule\n",
        "instance _101_ appears twice":
            NETLIST.replace("  ram_8x8", "  AND2x2_ASAP7_75t_R _101_ (.A(a));\n  ram_8x8"),
        "no module with instances": "module blk(a);\n  input a;\nendmodule\n",
        "unparsed module line: module (clk, a, y);": NETLIST.replace("module blk(", "module ("),
    }
    for message, netlist in cases.items():
        result = run(tmp_path, layout(COMPONENTS), netlist=netlist)
        assert result.returncode == 1, message
        assert message in result.stderr

    repeated = COMPONENTS + "    - hold20 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"
    result = run(tmp_path, layout(repeated))
    assert result.returncode == 1
    assert "component hold20 appears twice" in result.stderr


def test_no_lef_folder_fails(tmp_path):
    environment = {key: value for key, value in os.environ.items() if key != "FLOW_HOME"}
    command = [sys.executable, str(ROOT / "scripts" / "cell_kinds.py"), "any.def"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, env=environment)
    assert result.returncode == 1
    assert "no --lef-dir given and FLOW_HOME is not set" in result.stderr

    lefs = tmp_path / "flow" / "platforms" / "asap7" / "lef"
    lefs.mkdir(parents=True)
    (lefs / "cells.lef").write_text(CELLS_LEF)
    (lefs / "ram_8x8.lef").write_text(SRAM_LEF)
    (tmp_path / "blk.def").write_text(layout(COMPONENTS))
    environment["FLOW_HOME"] = str(tmp_path / "flow")
    command[-1] = str(tmp_path / "blk.def")
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, env=environment)
    assert result.returncode == 1
    assert row(result.stdout, "unclassified")[-1] == "5"


def test_unreadable_inputs_fail(tmp_path):
    cases = {
        "no COMPONENTS section": layout(COMPONENTS).replace("COMPONENTS 26 ;\n", ""),
        "unparsed COMPONENTS line": layout(COMPONENTS).replace("COMPONENTS 26 ;", "COMPONENTS ;"),
        "unparsed component: - lonely ;": layout(COMPONENTS + "    - lonely ;\n"),
        "unparsed component: stray words here ;": layout(COMPONENTS + "    stray words here ;\n"),
    }
    for message, text in cases.items():
        result = run(tmp_path, text)
        assert result.returncode == 1, message
        assert message in result.stderr

    netlist = NETLIST.replace("AND2x2_ASAP7_75t_R _101_", "AND9x9_ASAP7_75t_R _101_")
    result = run(tmp_path, layout(COMPONENTS), netlist=netlist)
    assert result.returncode == 1
    assert "netlist cell _101_ is a AND9x9_ASAP7_75t_R, which no LEF file gives" in result.stderr

    bad_size = tmp_path / "bad_size.lef"
    bad_size.write_text("MACRO BUFx9_ASAP7_75t_R\n  CLASS CORE ;\n  SIZE wide BY 0.27 ;\n"
                        "END BUFx9_ASAP7_75t_R\n")
    result = run(tmp_path, layout(COMPONENTS), options=["--lef", str(bad_size)])
    assert result.returncode == 1
    assert "bad_size.lef:3: unparsed SIZE of BUFx9_ASAP7_75t_R" in result.stderr

    result = run(tmp_path, layout(COMPONENTS), options=["--lef-dir", str(tmp_path / "nowhere")])
    assert result.returncode == 1
    assert "no LEF folder" in result.stderr

    empty = tmp_path / "empty"
    empty.mkdir()
    result = run(tmp_path, layout(COMPONENTS), options=["--lef-dir", str(empty)])
    assert result.returncode == 1
    assert "no MACRO in the LEF files" in result.stderr


# Names that the flow's stages and the repair give, and a few that must not pass for them.
LAYOUT_NAMES = (
    ("remap12", "AND2x2_ASAP7_75t_R", "rebuilt logic"),
    ("clone4", "AND2x2_ASAP7_75t_R", "rebuilt logic"),
    ("max_length3", "BUFx2_ASAP7_75t_R", "design-rule repair"),
    ("max_cap3", "BUFx2_ASAP7_75t_R", "design-rule repair"),
    ("max_fanout3", "BUFx2_ASAP7_75t_R", "design-rule repair"),
    ("load_slew3", "BUFx2_ASAP7_75t_R", "design-rule repair"),
    ("wire3", "BUFx2_ASAP7_75t_R", "design-rule repair"),
    ("fanout3", "BUFx2_ASAP7_75t_R", "design-rule repair"),
    ("split5", "BUFx2_ASAP7_75t_R", "rebuffering"),
    ("clkload0", "BUFx2_ASAP7_75t_R", "clock tree"),
    ("delaybuf_2", "BUFx2_ASAP7_75t_R", "clock tree"),
    ("sram_clock_buffer_1_delay_0", "BUFx2_ASAP7_75t_R", "clock tree"),
    ("balance_clk_half_0", "BUFx2_ASAP7_75t_R", "clock tree"),
    ("spine_clk_root_registers_0_delay_3", "BUFx2_ASAP7_75t_R", "clock spine"),
    ("spine_trim_2_1", "BUFx2_ASAP7_75t_R", "ECO"),
    ("hold7", "INVx1_ASAP7_75t_SL", "hold repair"),
    ("hold7b", "BUFx2_ASAP7_75t_R", "unclassified"),
    ("remap", "AND2x2_ASAP7_75t_R", "unclassified"),
    ("xinput3", "BUFx2_ASAP7_75t_R", "unclassified"),
    ("spine_gate_copy_2", "BUFx2_ASAP7_75t_R", "clock spine"),
    ("scan_lockup_1", "BUFx2_ASAP7_75t_R", "unclassified"),
    ("eco_buffer_1", "DLLx1_ASAP7_75t_R", "unclassified"),
    ("FEED_1", "FEEDx1_ASAP7_75t_R", "physical-only, other"),
    ("SHIELD_1", "SHIELD", "physical-only, other"),
    ("GUARD_1", "GUARD", "physical-only, other"),
    ("u_soft", "soft_8x8", "macros"),
    ("u_pad", "PADIN", "unclassified"),
)


def test_layout_names(tmp_path):
    text = "".join(f"    - {name} {master} + PLACED ( 0 0 ) N ;\n"
                   for name, master, _ in LAYOUT_NAMES)
    result = run(tmp_path, layout(text), options=["--max-unclassified", "99"])
    assert result.returncode == 0, result.stdout + result.stderr
    expected = {}
    for _, _, kind in LAYOUT_NAMES:
        expected[kind] = expected.get(kind, 0) + 1
    cells = result.stdout.split("area (um2)")[0]
    for kind, count in expected.items():
        assert row(cells, kind)[-1] == str(count), kind
    for name, master, kind in LAYOUT_NAMES:
        listed = f"stage0: unclassified {name} {master}" in result.stdout
        assert listed == (kind == "unclassified"), name


def test_netlist_of_macros_alone_has_no_growth(tmp_path):
    netlist = "module blk(clk);\n  input clk;\n  ram_8x8 \\u_ram.u_macro  (.clk(clk));\nendmodule\n"
    text = layout("    - u_ram.u_macro ram_8x8 + FIXED ( 5000 0 ) N ;\n"
                  "    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n")
    result = run(tmp_path, text, netlist=netlist)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 synthesized less macros, growth -" in result.stdout
