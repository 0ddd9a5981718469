# ----------------------------------------------------------------------
# rst_table.py    List tables of the generated documents
# ----------------------------------------------------------------------


def list_table(title, widths, heading, body):
    out = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [heading] + body:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    out.append("")
    return out
