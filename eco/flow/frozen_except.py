import re
import sys

BEGIN = "# removed gates, written by eco/flow/frozen_except.py from the patch report"
END = "# end of removed gates"


def main():
    report, config = sys.argv[1], sys.argv[2]
    swept = []
    for line in open(report):
        match = re.match(r"\s+swept (\S+) ", line)
        if match:
            swept.append(match.group(1))
    count = re.search(r"^gates swept, without a load after the change: (\d+)", open(report).read(), re.M)
    if not count or int(count.group(1)) != len(swept):
        sys.exit("frozen_except: the report's count of swept gates does not match its list")
    text = open(config).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"frozen_except: no marked block in {config}")
    block = [BEGIN]
    for index in range(0, len(swept), 6):
        block.append("  " + ", ".join(f'"{name}"' for name in swept[index:index + 6]) + ",")
    block.append("  " + END)
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    written = head + "\n".join(block) + tail
    # --check stops the build where the committed list is not this patch's
    if len(sys.argv) > 3 and sys.argv[3] == "--check":
        if written != text:
            sys.exit(f"frozen_except: the removed gates in {config} are not those of {report}")
        print(f"{len(swept)} removed gates in {config} match the patch")
        return
    open(config, "w").write(written)
    print(f"{len(swept)} removed gates written to {config}")


if __name__ == "__main__":
    main()
