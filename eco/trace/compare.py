import hashlib
import sys

STALL_CYCLES = 0x028


def digest(path):
    with open(path, "rb") as trace:
        return hashlib.sha256(trace.read()).hexdigest()


def first_difference(first, second):
    with open(first) as one, open(second) as other:
        number = 0
        for line, line_other in zip(one, other):
            number += 1
            if line != line_other:
                return number, line.rstrip(), line_other.rstrip()
        rest = one.readline() or other.readline()
        if rest:
            return number + 1, "end of one trace", rest.rstrip()
    return None


# Lines of the control trace may differ only in csr_rdata, and only while the data register holds
# the answer to a STALL_CYCLES read.
def stall_reads_only(first, second):
    with open(first) as one, open(second) as other:
        header = one.readline().split()
        other.readline()
        field = {name: index for index, name in enumerate(header)}
        pending = None
        holding = None
        rvalid_before = "0"
        lines = 0
        differing = 0
        reads = 0
        for line, line_other in zip(one, other):
            lines += 1
            values = line.split()
            values_other = line_other.split()
            if values[field["csr_rvalid"]] == "1" and rvalid_before == "0":
                holding = pending
            rvalid_before = values[field["csr_rvalid"]]
            if values[field["ctl_rst_n"]] == "0":
                pending = None
            if values != values_other:
                differing += 1
                apart = [name for name in header if values[field[name]] != values_other[field[name]]]
                if apart != ["csr_rdata"] or holding != STALL_CYCLES:
                    return f"line {lines + 1} differs in {' '.join(apart)} with the data register holding the read of {holding}"
            if values[field["csr_arvalid"]] == "1" and values[field["csr_arready"]] == "1":
                pending = int(values[field["csr_araddr"]], 16) & 0xFFC
                reads += 1 if pending == STALL_CYCLES else 0
        if one.readline() or other.readline():
            return "the traces differ in length"
    return f"{differing} of {lines} lines differ, all in csr_rdata after STALL_CYCLES reads ({reads} reads)"


def main():
    name, first, second = sys.argv[1:4]
    stall = len(sys.argv) > 4
    status = 0
    words = []
    for clock in ("clk", "ctl_clk"):
        one = f"{first}.{clock}"
        other = f"{second}.{clock}"
        hash_one = digest(one)
        hash_other = digest(other)
        with open(one) as trace:
            count = sum(1 for _ in trace) - 1
        if hash_one == hash_other:
            words.append(f"{clock} identical ({count} lines, sha256 {hash_one[:16]})")
            continue
        found = first_difference(one, other)
        if stall and clock == "ctl_clk":
            verdict = stall_reads_only(one, other)
            words.append(f"{clock} {verdict}")
            if not verdict.endswith("reads)"):
                status = 1
        else:
            words.append(f"{clock} differs (sha256 {hash_one[:16]} and {hash_other[:16]}) first at line {found[0]}:"
                         f" '{found[1]}' against '{found[2]}'")
            status = 1
    print(f"{name}: {'; '.join(words)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
