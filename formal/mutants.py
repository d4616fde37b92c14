#!/usr/bin/env python3
import pathlib
import sys

# MUTANTS
# Each is one text change to a module of rtl/, written under a new module name,
# so that a proof can hold it beside the original.
MUTANTS = {
    # survivor of sign-off's mutants: '!request_level' stuck at 1 in u_apb.start_request
    "vpc_apb_request": ("vpc_apb",
        "assign start_request = access && !request_level && core_running && !acknowledge_sync;",
        "assign start_request = access && core_running && !acknowledge_sync;"),
    # non-equivalent: a request is started even while the last acknowledge is still seen
    "vpc_apb_acknowledge": ("vpc_apb",
        "assign start_request = access && !request_level && core_running && !acknowledge_sync;",
        "assign start_request = access && !request_level && core_running;"),
    # survivor: 'pending && response_valid' stuck at 1 in u_apb.held_error
    "vpc_apb_held_error": ("vpc_apb",
        "      held_error <= response_error;\n    end\n  end\n",
        "    end\n    held_error <= response_error;\n  end\n"),
    # survivor: '!macro_write[macro]' stuck at 1 in u_anchor.read_return (two draws)
    "vpc_anchor_read_return": ("vpc_anchor",
        "read_return[macro] <= macro_enable[macro] && !macro_write[macro];",
        "read_return[macro] <= macro_enable[macro];"),
    # non-equivalent: a capture register never loads
    "vpc_anchor_no_return": ("vpc_anchor",
        "read_return[macro] <= macro_enable[macro] && !macro_write[macro];",
        "read_return[macro] <= 1'b0;"),
    # survivor: the held value of u_mbist.bist_hold stuck at 0, which keeps
    # bist_hold set in HOLD alone instead of from HOLD to RELEASE
    "vpc_mbist_hold": ("vpc_mbist",
        "      case (state)\n",
        "      if (state != IDLE) bist_hold <= 1'b0;\n      case (state)\n"),
    # non-equivalent: bist_hold is never set, so a symbol store in the cycle
    # of the start reaches its macro
    "vpc_mbist_no_hold": ("vpc_mbist",
        "            done <= 1'b0;\n            bist_hold <= 1'b1;\n",
        "            done <= 1'b0;\n"),
}


def main(out):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for name, (module, before, after) in MUTANTS.items():
        text = pathlib.Path(f"rtl/{module}.sv").read_text()
        for old, new in ((before, after), (f"module {module} (", f"module {name} (")):
            if text.count(old) != 1:
                sys.exit(f"{name}: expected exactly one '{old.strip()}' in rtl/{module}.sv")
            text = text.replace(old, new)
        (out / f"{name}.sv").write_text(text)


if __name__ == "__main__":
    main(sys.argv[1])
