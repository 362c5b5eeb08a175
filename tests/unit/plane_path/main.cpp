// =============================================================================
// main.cpp    Plane path testbench against the model's cluster list
// =============================================================================

#include "Vtb_plane_path.h"
#include "verilated.h"

#include "hubmodel/hubmodel.hpp"

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

using namespace hubmodel;

namespace {

constexpr unsigned kRegionHits = 1024;
constexpr unsigned kRegionColumns = 256;

// =============================================================================
// Check counts
// =============================================================================

long passed = 0;
long failed = 0;

void report(const char* format, va_list args)
{
    static std::map<const char*, int> printed;
    ++failed;
    if (++printed[format] <= 10) {
        std::printf("FAIL: ");
        std::vprintf(format, args);
        std::printf("\n");
    }
}

// Counted check of a value
bool check(bool ok, const char* format, ...)
{
    if (ok) {
        ++passed;
        return true;
    }
    va_list args;
    va_start(args, format);
    report(format, args);
    va_end(args);
    return false;
}

// Rule watched every cycle, counted only when broken
bool watch(bool ok, const char* format, ...)
{
    if (ok)
        return true;
    va_list args;
    va_start(args, format);
    report(format, args);
    va_end(args);
    return false;
}

// =============================================================================
// Fields of packed port arrays
// =============================================================================

constexpr uint64_t mask(unsigned width) { return width >= 64 ? ~0ULL : (1ULL << width) - 1; }

template <typename T>
uint64_t field(const T& word, unsigned lsb, unsigned width)
{
    return (static_cast<uint64_t>(word) >> lsb) & mask(width);
}

template <std::size_t N>
uint64_t field(const VlWide<N>& word, unsigned lsb, unsigned width)
{
    uint64_t value = 0;
    for (unsigned done = 0; done < width;) {
        const unsigned bit = lsb + done;
        const unsigned take = std::min(width - done, 32 - bit % 32);
        value |= ((static_cast<uint64_t>(word[bit / 32]) >> (bit % 32)) & mask(take)) << done;
        done += take;
    }
    return value;
}

template <typename T>
void set_field(T& word, unsigned lsb, unsigned width, uint64_t value)
{
    const uint64_t bits = mask(width) << lsb;
    word = static_cast<T>((static_cast<uint64_t>(word) & ~bits) | ((value << lsb) & bits));
}

template <std::size_t N>
void set_field(VlWide<N>& word, unsigned lsb, unsigned width, uint64_t value)
{
    for (unsigned done = 0; done < width;) {
        const unsigned bit = lsb + done;
        const unsigned take = std::min(width - done, 32 - bit % 32);
        const uint32_t bits = static_cast<uint32_t>(mask(take) << (bit % 32));
        const uint32_t part = static_cast<uint32_t>(((value >> done) & mask(take)) << (bit % 32));
        word[bit / 32] = (word[bit / 32] & ~bits) | part;
        done += take;
    }
}

bool bit(uint64_t word, unsigned index) { return (word >> index) & 1; }

// =============================================================================
// Planes, fragments and events
// =============================================================================

// One plane of one event as the front ends see it
struct Plane {
    std::string name;
    std::vector<uint32_t> hits;  // plane addresses, any order
    unsigned drop = 0;           // regions whose fragment fails after its header
};

struct Fragment {
    unsigned region = 0;
    size_t event = 0;
    uint64_t id = 0;
    bool previous = false;
    bool truncated = false;
    bool dropped = false;
    std::vector<uint32_t> hits;  // region addresses as the decoder sends them
    bool claimed = false;
    bool work_taken = false;
    bool released = false;
    bool forward_read = false;
    bool backward_read = false;
};

struct Event {
    std::string name;
    uint64_t id = 0;
    std::array<int, 4> fragment{{-1, -1, -1, -1}};
    unsigned regions = 0;
    unsigned dropped = 0;
    std::vector<uint32_t> plane;  // plane addresses of the kept fragments, tree order
};

struct Work {
    int event = -1;  // -1 for an empty item
    unsigned regions = 0;
    unsigned dropped = 0;
};

// Lane words expected for one work item with hits
struct Expected {
    size_t event = 0;
    unsigned regions = 0;
    std::vector<uint32_t> hits;  // lane order
    std::vector<ClusterEntry> entries;
    enum class Phase { start, hits, entries, end } phase = Phase::start;
    size_t position = 0;
    bool bad = false;
};

std::vector<uint32_t> sorted_unique(std::vector<uint32_t> addresses)
{
    std::sort(addresses.begin(), addresses.end());
    addresses.erase(std::unique(addresses.begin(), addresses.end()), addresses.end());
    return addresses;
}

// Regions in increasing order, each region's hits in decreasing tree order
std::vector<uint32_t> lane_order(const std::vector<uint32_t>& plane)
{
    std::vector<uint32_t> out;
    for (unsigned region = 0; region < kRegions; ++region)
        for (auto it = plane.rbegin(); it != plane.rend(); ++it)
            if (region_of(*it) == region)
                out.push_back(*it);
    return out;
}

// =============================================================================
// Pacing
// =============================================================================

struct Pacing {
    const char* name;
    unsigned decoder;  // percent of cycles a decoder offers its next item
    unsigned pairs;    // percent of two-hit beats
    unsigned claim;    // percent of cycles the aligner claims a finished offer
    unsigned work;     // percent of cycles a pending work item is offered
    unsigned ready;    // percent of cycles lane_ready is high
    unsigned empty;    // percent of work items preceded by an empty one
};

// =============================================================================
// Bench
// =============================================================================

class Bench {
public:
    Bench()
    {
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(7);
        top_ = std::make_unique<Vtb_plane_path>(context_.get());
        reset();
    }

    ~Bench() { top_->final(); }

    Pacing pacing{"", 100, 100, 100, 100, 100, 0};
    uint64_t hits_sent = 0;
    uint64_t losses_open = 0;
    uint64_t words_checked = 0;
    uint64_t rate_checks = 0;

    // Fragment ends whose last-beat mark was checked, per port
    struct Ends {
        uint64_t single = 0;  // one hit
        uint64_t odd = 0;     // odd, more than one hit
        uint64_t even = 0;
        uint64_t full = 0;    // 1,024 hits
    };
    Ends ends[2];

    uint64_t cycles() const { return cycles_; }

    // Queues the fragments of one plane and returns the event's hit count
    size_t add(const Plane& plane)
    {
        Event event;
        event.name = plane.name;
        next_id_ += 1 + rng_.below(3);
        event.id = next_id_ & mask(40);
        const bool previous = rng_.below(8) == 0;
        const std::vector<uint32_t> hits = sorted_unique(plane.hits);

        for (unsigned region = 0; region < kRegions; ++region) {
            std::vector<uint32_t> own = region_hits(hits, region);
            if (own.empty())
                continue;
            Fragment fragment;
            fragment.region = region;
            fragment.event = events_.size();
            fragment.id = event.id;
            fragment.previous = previous;
            fragment.truncated = own.size() > kRegionHits;
            if (own.size() > kRegionHits)
                own.resize(kRegionHits);
            fragment.dropped = bit(plane.drop, region);
            if (fragment.dropped) {
                own.resize(rng_.below(own.size() + 1));
                event.dropped |= 1u << region;
            } else {
                event.regions |= 1u << region;
                for (uint32_t address : own)
                    event.plane.push_back(to_plane_address(region, address));
            }
            fragment.hits = own;
            event.fragment[region] = static_cast<int>(fragments_.size());
            drivers_[region].queue.push_back(fragments_.size());
            fragments_.push_back(fragment);
        }

        if (event.regions || event.dropped)
            events_.push_back(event);
        return event.plane.size();
    }

    // Holds every claim until the decoders have delivered all queued fragments
    void hold_claims() { hold_ = true; }

    bool run(uint64_t limit, const std::string& group)
    {
        const uint64_t begin = cycles_;
        while (!idle()) {
            if (cycles_ - begin > limit) {
                check(false, "%s: time-out after %llu cycles, %s", group.c_str(),
                      static_cast<unsigned long long>(limit), state().c_str());
                reset();
                return false;
            }
            if (hold_ && (decoders_idle() || cycles_ - begin > 20000)) {
                hold_ = false;
                check(decoders_idle(), "%s: buffers took only part of the held fragments without a claim, %s",
                      group.c_str(), state().c_str());
            }
            cycle();
        }

        // nothing more may leave the path
        for (int i = 0; i < 200; ++i)
            cycle();
        fragments_.clear();
        events_.clear();
        walk_ = 0;
        for (auto& claimed : claimed_)
            claimed.clear();
        for (auto& unclaimed : unclaimed_)
            unclaimed.clear();
        return true;
    }

    // Clears the path and every record of what was sent
    void reset()
    {
        fragments_.clear();
        events_.clear();
        walk_ = 0;
        hold_ = false;
        for (unsigned region = 0; region < kRegions; ++region) {
            drivers_[region] = Driver{};
            claimed_[region].clear();
            unclaimed_[region].clear();
            sessions_[0][region] = Session{};
            sessions_[1][region] = Session{};
        }
        work_.clear();
        work_offered_ = false;
        expected_.clear();
        stalled_ = false;
        for (Loss& loss : losses_)
            loss = Loss{};

        top_->rst_core_n = 0;
        drive();
        for (int i = 0; i < 8; ++i)
            cycle();
        top_->rst_core_n = 1;
        for (int i = 0; i < 4; ++i)
            cycle();
    }

private:
    // =========================================================================
    // Clock
    // =========================================================================

    void cycle()
    {
        observe();
        top_->clk_core = 1;
        top_->eval();
        ++cycles_;
        drive();
        top_->clk_core = 0;
        top_->eval();
    }

    bool decoders_idle() const
    {
        for (const Driver& driver : drivers_)
            if (!driver.queue.empty())
                return false;
        return true;
    }

    bool idle() const
    {
        if (!decoders_idle() || walk_ < events_.size() || !work_.empty() || !expected_.empty())
            return false;
        for (const Fragment& fragment : fragments_)
            if (!fragment.released)
                return false;
        return true;
    }

    std::string state() const
    {
        size_t released = 0;
        for (const Fragment& fragment : fragments_)
            released += fragment.released;
        std::string text = "walk at event " + std::to_string(walk_) + " of " + std::to_string(events_.size()) + ", " +
                           std::to_string(work_.size()) + " work items waiting, " +
                           std::to_string(expected_.size()) + " lane items open, " + std::to_string(released) +
                           " of " + std::to_string(fragments_.size()) + " fragments released, fragments to send";
        for (const Driver& driver : drivers_)
            text += " " + std::to_string(driver.queue.size());
        text += ", claimed";
        for (const auto& claimed : claimed_)
            text += " " + std::to_string(claimed.size());
        if (!expected_.empty()) {
            static const char* const phases[] = {"start word", "hits", "cluster entries", "end word"};
            const Expected& open = expected_.front();
            text += ", oldest lane item '" + events_[open.event].name + "' waits in its " +
                    phases[static_cast<int>(open.phase)] + " at " + std::to_string(open.position) + " of " +
                    std::to_string(open.phase == Expected::Phase::entries ? open.entries.size() : open.hits.size());
        }
        return text;
    }

    // =========================================================================
    // Observation before each rising edge
    // =========================================================================

    void observe()
    {
        if (!top_->rst_core_n)
            return;
        observe_losses();
        observe_decoders();
        observe_offers();
        observe_work();
        for (unsigned region = 0; region < kRegions; ++region)
            observe_ports(region);
        observe_lane();
    }

    void observe_decoders()
    {
        Vtb_plane_path& t = *top_;
        for (unsigned region = 0; region < kRegions; ++region) {
            Driver& driver = drivers_[region];
            if (driver.queue.empty())
                continue;
            Fragment& fragment = fragments_[driver.queue.front()];
            if (bit(t.head_valid, region) && bit(t.head_ready, region)) {
                driver.offered = false;
                unclaimed_[region].push_back(driver.queue.front());
                driver.phase = fragment.hits.empty() ? Driver::Phase::end : Driver::Phase::hits;
                driver.sent = 0;
            }
            if (field(t.hit_valid, 2 * region, 2) && bit(t.hit_ready, region)) {
                driver.offered = false;
                driver.sent += driver.count;
                hits_sent += driver.count;
                if (driver.sent == fragment.hits.size())
                    driver.phase = Driver::Phase::end;
            }
            if (bit(t.end_valid, region) && bit(t.end_ready, region)) {
                driver.offered = false;
                driver.queue.pop_front();
                driver.phase = Driver::Phase::head;
            }
        }
    }

    // A loss is counted in headers taken and claims made. next_lost is high
    // from the claim of the last header taken before the first open loss
    // until the claim of the first header taken after the latest one, and
    // the link is never idle while a loss is open.
    void observe_losses()
    {
        Vtb_plane_path& t = *top_;
        for (unsigned region = 0; region < kRegions; ++region) {
            Loss& loss = losses_[region];
            watch(bit(t.next_lost, region) == loss.flagged, "region %u next_lost %u, expected %u after %llu headers and %llu claims",
                  region, bit(t.next_lost, region), loss.flagged, static_cast<unsigned long long>(loss.heads),
                  static_cast<unsigned long long>(loss.claims));
            if (loss.open)
                watch(!bit(t.link_idle, region), "region %u idle with a loss open", region);

            loss.heads += bit(t.head_valid, region) && bit(t.head_ready, region);
            if (bit(t.lost, region)) {
                if (!loss.open)
                    loss.start = loss.heads;
                loss.end = loss.heads;
                loss.open = true;
            }
            if (bit(t.claim, region) && bit(t.next_done, region)) {
                ++loss.claims;
                if (loss.open && loss.claims > loss.end && !bit(t.lost, region))
                    loss.open = false;
            }
            loss.flagged = loss.open && loss.claims >= loss.start;
            losses_open += loss.flagged;
        }
    }

    void observe_offers()
    {
        Vtb_plane_path& t = *top_;
        for (unsigned region = 0; region < kRegions; ++region) {
            const bool offered = bit(t.next_valid, region);
            watch(!offered || !unclaimed_[region].empty(), "region %u offers a fragment with no header published",
                  region);
            if (!bit(t.claim, region) || unclaimed_[region].empty())
                continue;

            const size_t index = unclaimed_[region].front();
            Fragment& fragment = fragments_[index];
            const char* name = events_[fragment.event].name.c_str();
            unclaimed_[region].pop_front();
            claimed_[region].push_back(index);
            fragment.claimed = true;

            const uint64_t id = field(t.next_id, 40 * region, 40);
            check(id == fragment.id, "%s: region %u offers event %llx, expected %llx", name, region,
                  static_cast<unsigned long long>(id), static_cast<unsigned long long>(fragment.id));
            check(bit(t.next_previous, region) == fragment.previous, "%s: region %u next_previous %u, expected %u",
                  name, region, bit(t.next_previous, region), fragment.previous);
            check(bit(t.next_truncated, region) == fragment.truncated,
                  "%s: region %u next_truncated %u, expected %u", name, region, bit(t.next_truncated, region),
                  fragment.truncated);
            check(bit(t.next_dropped, region) == fragment.dropped, "%s: region %u next_dropped %u, expected %u",
                  name, region, bit(t.next_dropped, region), fragment.dropped);
            if (!fragment.dropped) {
                const unsigned hits = static_cast<unsigned>(field(t.next_hits, 11 * region, 11));
                check(hits == fragment.hits.size(), "%s: region %u next_hits %u, expected %zu", name, region, hits,
                      fragment.hits.size());
            }

            // the walk moves on once every fragment of the event is claimed
            const Event& event = events_[walk_];
            bool all = true;
            for (unsigned other = 0; other < kRegions; ++other)
                if (event.fragment[other] >= 0 && !fragments_[event.fragment[other]].claimed)
                    all = false;
            if (all) {
                if (rng_.below(100) < pacing.empty)
                    work_.push_back(Work{});
                work_.push_back(Work{static_cast<int>(walk_), event.regions, event.dropped});
                ++walk_;
            }
        }
    }

    void observe_work()
    {
        Vtb_plane_path& t = *top_;
        if (!t.work_valid || !t.work_ready)
            return;
        const Work work = work_.front();
        work_.pop_front();
        work_offered_ = false;
        if (work.event < 0)
            return;

        Event& event = events_[work.event];
        for (int index : event.fragment)
            if (index >= 0)
                fragments_[index].work_taken = true;
        if (!work.regions)
            return;

        Expected expected;
        expected.event = work.event;
        expected.regions = work.regions;
        expected.hits = lane_order(event.plane);
        expected.entries = cluster_entries(label_clusters(event.plane).clusters);
        expected_.push_back(expected);
    }

    // Both read ports of one buffer, then its release and starts
    void observe_ports(unsigned region)
    {
        Vtb_plane_path& t = *top_;
        struct Port {
            const char* name;
            const char* flag;
            uint64_t valid;
            bool ready;
            uint64_t addr0;
            uint64_t addr1;
            bool last;
            bool start;
        };
        const Port ports[2] = {
            {"forward", "forward_last", field(t.forward_valid, 2 * region, 2), bit(t.forward_ready, region),
             field(t.forward_addr0, 17 * region, 17), field(t.forward_addr1, 17 * region, 17),
             bit(t.forward_last, region), bit(t.forward_start, region)},
            {"backward", "read_last", field(t.read_valid, 2 * region, 2), bit(t.read_ready, region),
             field(t.read_addr0, 17 * region, 17), field(t.read_addr1, 17 * region, 17), bit(t.read_last, region),
             bit(t.read_start, region)},
        };

        for (unsigned direction = 0; direction < 2; ++direction) {
            const Port& port = ports[direction];
            Session& session = sessions_[direction][region];
            watch(port.valid != 2, "region %u %s port holds lane 1 without lane 0", region, port.name);
            if (session.active && port.ready)
                ++session.open;
            if (!port.valid || !port.ready)
                continue;

            if (!watch(session.active, "region %u %s port passes a hit with no start since the last release",
                       region, port.name))
                continue;
            Fragment& fragment = fragments_[session.fragment];
            const char* name = events_[fragment.event].name.c_str();
            const size_t size = fragment.hits.size();
            const unsigned count = port.valid == 3 ? 2 : 1;
            if (!check(session.position + count <= size, "%s: region %u %s port passes hit %zu of a %zu-hit fragment",
                       name, region, port.name, session.position + count - 1, size)) {
                session.active = false;
                continue;
            }
            check(count == 2 || session.position + 1 == size,
                  "%s: region %u %s port passes one hit at %zu of %zu before the last beat", name, region, port.name,
                  session.position, size);
            for (unsigned lane = 0; lane < count; ++lane) {
                const size_t order = session.position + lane;
                const uint32_t want = fragment.hits[direction == 0 ? order : size - 1 - order];
                const uint64_t got = lane == 0 ? port.addr0 : port.addr1;
                check(got == want, "%s: region %u %s port hit %zu of %zu is %05llx, expected %05x", name, region,
                      port.name, order, size, static_cast<unsigned long long>(got), want);
            }

            // the backward port ends on the fragment's first hit in tree order
            const bool last = session.position + count == size;
            check(port.last == last, "%s: region %u %s %u on the beat with hit %zu of %zu, expected %u", name,
                  region, port.flag, port.last, session.position + count - 1, size, last);

            session.position += count;
            if (session.position == size) {
                (direction == 0 ? fragment.forward_read : fragment.backward_read) = true;
                Ends& end = ends[direction];
                ++(size == 1 ? end.single : size % 2 ? end.odd : end.even);
                end.full += size == kRegionHits;
                session.active = false;
                if (size >= 64) {
                    ++rate_checks;
                    check(session.open <= size + kRateSlack,
                          "%s: region %u %s port had its ready high in %llu cycles for %zu hits",
                          name, region, port.name, static_cast<unsigned long long>(session.open), size);
                }
            }
        }

        if (bit(t.read_release, region)) {
            if (watch(!claimed_[region].empty(), "region %u released with no claimed fragment", region)) {
                Fragment& fragment = fragments_[claimed_[region].front()];
                const char* name = events_[fragment.event].name.c_str();
                claimed_[region].pop_front();
                check(fragment.work_taken, "%s: region %u fragment released before the lane took its work item",
                      name, region);
                if (!fragment.dropped)
                    check(fragment.forward_read && fragment.backward_read,
                          "%s: region %u fragment released before it was read%s%s", name, region,
                          fragment.forward_read ? "" : ", forward port short",
                          fragment.backward_read ? "" : ", backward port short");
                fragment.released = true;
                sessions_[0][region].active = false;
                sessions_[1][region].active = false;
            }
        }

        for (unsigned direction = 0; direction < 2; ++direction) {
            if (!ports[direction].start)
                continue;
            if (!watch(!claimed_[region].empty(), "region %u %s port started with no claimed fragment", region,
                       ports[direction].name))
                continue;
            Session& session = sessions_[direction][region];
            session.active = true;
            session.fragment = claimed_[region].front();
            session.position = 0;
            session.open = 0;
            if (fragments_[session.fragment].hits.empty())
                session.active = false;
        }
    }

    void observe_lane()
    {
        Vtb_plane_path& t = *top_;
        Beat beat;
        beat.valid = t.lane_valid;
        beat.kind = t.lane_kind;
        beat.regions = t.lane_regions;
        beat.count = t.lane_count;
        beat.addr0 = t.lane_addr0;
        beat.addr1 = t.lane_addr1;
        beat.region_end = t.lane_region_end;
        beat.step = t.lane_step;
        beat.size = t.lane_size;

        if (stalled_)
            watch(beat.valid && beat.same(held_), "cycle %llu: lane word changed or withdrawn while lane_ready was low",
                  static_cast<unsigned long long>(cycles_));
        stalled_ = beat.valid && !t.lane_ready;
        held_ = beat;

        if (beat.valid && t.lane_ready)
            take(beat);
    }

    // =========================================================================
    // Lane words
    // =========================================================================

    struct Beat {
        bool valid = false;
        unsigned kind = 0;
        unsigned regions = 0;
        unsigned count = 0;
        uint32_t addr0 = 0;
        uint32_t addr1 = 0;
        bool region_end = false;
        uint32_t step = 0;
        uint32_t size = 0;

        bool same(const Beat& other) const
        {
            if (kind != other.kind)
                return false;
            switch (kind) {
            case 0: return regions == other.regions;
            case 1:
                return count == other.count && addr0 == other.addr0 && region_end == other.region_end &&
                       (count != 2 || addr1 == other.addr1);
            case 2: return step == other.step && size == other.size;
            default: return true;
            }
        }
    };

    void take(const Beat& beat)
    {
        ++words_checked;
        if (!watch(!expected_.empty(), "lane sends a word of kind %u with no work item outstanding", beat.kind))
            return;
        Expected& want = expected_.front();
        const char* name = events_[want.event].name.c_str();
        using Phase = Expected::Phase;

        // after a mismatch the rest of the item is skipped up to its end word
        if (want.bad) {
            if (beat.kind == 3) {
                expected_.pop_front();
            } else if (beat.kind == 0) {
                expected_.pop_front();
                take(beat);
            }
            return;
        }

        switch (want.phase) {
        case Phase::start:
            if (!check(beat.kind == 0, "%s: lane word of kind %u where the start word was due", name, beat.kind)) {
                want.bad = true;
                return;
            }
            check(beat.regions == want.regions, "%s: start word regions %x, expected %x", name, beat.regions,
                  want.regions);
            want.phase = Phase::hits;
            return;

        case Phase::hits: {
            const size_t total = want.hits.size();
            if (!check(beat.kind == 1, "%s: lane word of kind %u after %zu of %zu hits", name, beat.kind,
                       want.position, total)) {
                want.bad = true;
                if (beat.kind == 3)
                    expected_.pop_front();
                return;
            }
            if (!check(beat.count == 1 || beat.count == 2, "%s: lane_count %u at hit %zu", name, beat.count,
                       want.position) ||
                !check(want.position + beat.count <= total, "%s: %u hits at hit %zu of %zu", name, beat.count,
                       want.position, total)) {
                want.bad = true;
                return;
            }
            const uint32_t got[2] = {beat.addr0, beat.addr1};
            for (unsigned lane = 0; lane < beat.count; ++lane) {
                const size_t order = want.position + lane;
                if (!check(got[lane] == want.hits[order], "%s: lane hit %zu of %zu is %05x, expected %05x", name,
                           order, total, got[lane], want.hits[order])) {
                    want.bad = true;
                    return;
                }
            }
            const size_t last = want.position + beat.count - 1;
            check(beat.count == 1 || region_of(beat.addr0) == region_of(beat.addr1),
                  "%s: lane beat at hit %zu holds hits of two regions", name, want.position);
            const bool region_end = last + 1 == total || region_of(want.hits[last + 1]) != region_of(want.hits[last]);
            check(beat.region_end == region_end, "%s: lane_region_end %u at hit %zu of %zu, expected %u", name,
                  beat.region_end, last, total, region_end);
            want.position += beat.count;
            if (want.position == total) {
                want.phase = Phase::entries;
                want.position = 0;
            }
            return;
        }

        case Phase::entries: {
            const size_t total = want.entries.size();
            if (!check(beat.kind == 2, "%s: lane word of kind %u after %zu of %zu cluster entries", name, beat.kind,
                       want.position, total)) {
                want.bad = true;
                if (beat.kind == 3)
                    expected_.pop_front();
                return;
            }
            const ClusterEntry& entry = want.entries[want.position];
            if (!check(beat.step == entry.step && beat.size == entry.size,
                       "%s: cluster entry %zu of %zu is step %u size %u, expected step %u size %u", name,
                       want.position, total, beat.step, beat.size, entry.step, entry.size)) {
                want.bad = true;
                return;
            }
            if (++want.position == total)
                want.phase = Phase::end;
            return;
        }

        case Phase::end:
            if (check(beat.kind == 3, "%s: lane word of kind %u after the last cluster entry", name, beat.kind))
                expected_.pop_front();
            else
                want.bad = true;
            return;
        }
    }

    // =========================================================================
    // Inputs after each rising edge
    // =========================================================================

    void drive()
    {
        drive_decoders();
        drive_claims();
        top_->lost = 0;
        for (unsigned region = 0; region < kRegions; ++region)
            if (top_->rst_core_n && rng_.below(3000) == 0)
                set_field(top_->lost, region, 1, 1);
        drive_work();
        top_->lane_ready = rng_.below(100) < pacing.ready;
        top_->eval();
    }

    // A decoder keeps an item offered until it is taken
    void drive_decoders()
    {
        Vtb_plane_path& t = *top_;
        for (unsigned region = 0; region < kRegions; ++region) {
            Driver& driver = drivers_[region];
            bool head = false;
            unsigned hits = 0;
            bool end = false;
            uint32_t addr0 = static_cast<uint32_t>(rng_.below(1u << 17));
            uint32_t addr1 = static_cast<uint32_t>(rng_.below(1u << 17));
            uint64_t id = rng_.next() & mask(40);
            bool previous = rng_.below(2);
            bool truncated = rng_.below(2);
            bool dropped = rng_.below(2);

            if (!driver.queue.empty() && top_->rst_core_n) {
                const Fragment& fragment = fragments_[driver.queue.front()];
                const bool offer = driver.offered || rng_.below(100) < pacing.decoder;
                if (offer) {
                    switch (driver.phase) {
                    case Driver::Phase::head:
                        head = true;
                        id = fragment.id;
                        previous = fragment.previous;
                        truncated = fragment.truncated;
                        break;
                    case Driver::Phase::hits: {
                        if (!driver.offered) {
                            const size_t left = fragment.hits.size() - driver.sent;
                            driver.count = left >= 2 && rng_.below(100) < pacing.pairs ? 2 : 1;
                        }
                        hits = driver.count;
                        addr0 = fragment.hits[driver.sent];
                        if (hits == 2)
                            addr1 = fragment.hits[driver.sent + 1];
                        break;
                    }
                    case Driver::Phase::end:
                        end = true;
                        dropped = fragment.dropped;
                        break;
                    }
                }
            }
            driver.offered = head || hits || end;

            set_field(t.head_valid, region, 1, head);
            set_field(t.head_id, 40 * region, 40, id);
            set_field(t.head_previous, region, 1, previous);
            set_field(t.head_truncated, region, 1, truncated);
            set_field(t.hit_valid, 2 * region, 2, hits == 2 ? 3 : hits);
            set_field(t.hit_addr0, 17 * region, 17, addr0);
            set_field(t.hit_addr1, 17 * region, 17, addr1);
            set_field(t.end_valid, region, 1, end);
            set_field(t.end_dropped, region, 1, dropped);
            set_field(t.decoder_idle, region, 1, driver.queue.empty());
        }
    }

    void drive_claims()
    {
        Vtb_plane_path& t = *top_;
        t.claim = 0;
        if (hold_ || walk_ >= events_.size())
            return;
        const Event& event = events_[walk_];
        for (unsigned region = 0; region < kRegions; ++region) {
            const int index = event.fragment[region];
            if (index < 0 || fragments_[index].claimed || unclaimed_[region].empty() ||
                unclaimed_[region].front() != static_cast<size_t>(index))
                continue;
            if (bit(t.next_valid, region) && bit(t.next_done, region) && rng_.below(100) < pacing.claim)
                set_field(t.claim, region, 1, 1);
        }
    }

    void drive_work()
    {
        Vtb_plane_path& t = *top_;
        const bool offer = !work_.empty() && (work_offered_ || rng_.below(100) < pacing.work);
        t.work_valid = offer;
        t.work_regions = offer ? work_.front().regions : static_cast<unsigned>(rng_.below(16));
        t.work_dropped = offer ? work_.front().dropped : static_cast<unsigned>(rng_.below(16));
        work_offered_ = offer;
    }

    // =========================================================================
    // State
    // =========================================================================

    static constexpr uint64_t kRateSlack = 16;

    struct Driver {
        enum class Phase { head, hits, end };
        std::deque<size_t> queue;
        Phase phase = Phase::head;
        size_t sent = 0;
        unsigned count = 0;
        bool offered = false;  // offered in the last cycle and not taken
    };

    struct Session {
        bool active = false;
        size_t fragment = 0;
        size_t position = 0;
        uint64_t open = 0;  // cycles with ready high
    };

    struct Loss {
        bool open = false;
        bool flagged = false;
        uint64_t heads = 0;
        uint64_t claims = 0;
        uint64_t start = 0;
        uint64_t end = 0;
    };
    std::array<Loss, 4> losses_;

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_plane_path> top_;
    Rng rng_{2024};
    uint64_t cycles_ = 0;
    uint64_t next_id_ = 0x05FFFFFFF0ULL;
    bool hold_ = false;

    std::deque<Fragment> fragments_;
    std::vector<Event> events_;
    std::array<Driver, 4> drivers_;
    std::array<std::deque<size_t>, 4> unclaimed_;
    std::array<std::deque<size_t>, 4> claimed_;
    size_t walk_ = 0;
    std::deque<Work> work_;
    bool work_offered_ = false;
    std::deque<Expected> expected_;
    Session sessions_[2][4];
    bool stalled_ = false;
    Beat held_;
};

}  // namespace

namespace {

// =============================================================================
// Hit patterns
// =============================================================================

using Hits = std::vector<uint32_t>;

void put(Hits& hits, int column, int row)
{
    if (column >= 0 && column < static_cast<int>(kColumns) && row >= 0 && row < static_cast<int>(kRows))
        hits.push_back(plane_address(static_cast<unsigned>(column), static_cast<unsigned>(row)));
}

void append(Hits& hits, const Hits& more) { hits.insert(hits.end(), more.begin(), more.end()); }

Hits block(int column, int row, int width, int height)
{
    Hits hits;
    for (int c = column; c < column + width; ++c)
        for (int r = row; r < row + height; ++r)
            put(hits, c, r);
    return hits;
}

// Sizes of the reference profile
unsigned cluster_size(Rng& rng)
{
    static const unsigned percent[9] = {25, 50, 65, 77, 85, 91, 95, 98, 100};
    const unsigned draw = static_cast<unsigned>(rng.below(100));
    unsigned size = 1;
    while (size < 9 && draw >= percent[size - 1])
        ++size;
    return size;
}

// Grows a cluster from one pixel through free 8-neighbours, as the reference profile does
Hits grown(Rng& rng, int column, int row, unsigned size)
{
    std::vector<std::pair<int, int>> pixels{{column, row}};
    while (pixels.size() < size) {
        std::vector<std::pair<int, int>> free;
        for (const auto& pixel : pixels)
            for (int dc = -1; dc <= 1; ++dc)
                for (int dr = -1; dr <= 1; ++dr) {
                    const std::pair<int, int> next{pixel.first + dc, pixel.second + dr};
                    if (next.first < 0 || next.first >= static_cast<int>(kColumns) || next.second < 0 ||
                        next.second >= static_cast<int>(kRows))
                        continue;
                    if (std::find(pixels.begin(), pixels.end(), next) == pixels.end() &&
                        std::find(free.begin(), free.end(), next) == free.end())
                        free.push_back(next);
                }
        pixels.push_back(free[rng.below(free.size())]);
    }
    Hits hits;
    for (const auto& pixel : pixels)
        put(hits, pixel.first, pixel.second);
    return hits;
}

int boundary_column(Rng& rng)
{
    return static_cast<int>(kRegionColumns * (1 + rng.below(3))) - 1 + static_cast<int>(rng.below(2));
}

enum class Opening { up, down, left, right };

const char* opening_name(Opening opening)
{
    switch (opening) {
    case Opening::up: return "open up";
    case Opening::down: return "open down";
    case Opening::left: return "open left";
    default: return "open right";
    }
}

// Arms along the opening, base on the far side. Up is toward higher rows,
// right toward higher columns.
Hits u_shape(int column, int row, int width, int height, Opening opening)
{
    Hits hits;
    const int right = column + width - 1;
    const int top = row + height - 1;
    for (int c = column; c <= right; ++c)
        for (int r = row; r <= top; ++r) {
            bool on = false;
            switch (opening) {
            case Opening::up: on = c == column || c == right || r == row; break;
            case Opening::down: on = c == column || c == right || r == top; break;
            case Opening::right: on = r == row || r == top || c == column; break;
            case Opening::left: on = r == row || r == top || c == right; break;
            }
            if (on)
                put(hits, c, r);
        }
    return hits;
}

// Teeth every pitch pixels, spine on the far side from the opening
Hits comb(int column, int row, int width, int height, int pitch, Opening opening)
{
    Hits hits;
    const int right = column + width - 1;
    const int top = row + height - 1;
    for (int c = column; c <= right; ++c)
        for (int r = row; r <= top; ++r) {
            bool on = false;
            switch (opening) {
            case Opening::up: on = (c - column) % pitch == 0 || r == row; break;
            case Opening::down: on = (c - column) % pitch == 0 || r == top; break;
            case Opening::right: on = (r - row) % pitch == 0 || c == column; break;
            case Opening::left: on = (r - row) % pitch == 0 || c == right; break;
            }
            if (on)
                put(hits, c, r);
        }
    return hits;
}

// Cells of cell by cell pixels, every other one set
Hits checkerboard(int column, int row, int width, int height, int cell)
{
    Hits hits;
    for (int c = column; c < column + width; ++c)
        for (int r = row; r < row + height; ++r)
            if (((c - column) / cell + (r - row) / cell) % 2 == 0)
                put(hits, c, r);
    return hits;
}

// One pixel on every pitch-th column and row
Hits grid(int column, int row, int width, int height, int pitch)
{
    Hits hits;
    for (int c = column; c < column + width; c += pitch)
        for (int r = row; r < row + height; r += pitch)
            put(hits, c, r);
    return hits;
}

Hits staircase(int column, int row, int steps, int run, int rise)
{
    Hits hits;
    int c = column;
    int r = row;
    for (int step = 0; step < steps; ++step) {
        for (int i = 0; i < run; ++i)
            put(hits, c++, r);
        for (int i = 0; i < std::abs(rise); ++i) {
            r += rise > 0 ? 1 : -1;
            put(hits, c - 1, r);
        }
    }
    return hits;
}

// One pixel per column, the row moving by slope each column
Hits diagonal(int column, int row, int length, int slope)
{
    Hits hits;
    for (int i = 0; i < length; ++i)
        put(hits, column + i, row + slope * i);
    return hits;
}

// Diagonal that turns at the top and bottom rows, so it can cross the plane
Hits zigzag_chain(int column, int row, int length, int band)
{
    Hits hits;
    int r = row;
    int direction = 1;
    for (int i = 0; i < length; ++i) {
        put(hits, column + i, r);
        if (r + direction < row || r + direction >= row + band)
            direction = -direction;
        r += direction;
    }
    return hits;
}

// Square spiral with one free row or column between its turns
Hits spiral(int column, int row, int size)
{
    const int step_column[4] = {1, 0, -1, 0};
    const int step_row[4] = {0, 1, 0, -1};
    Hits hits;
    int c = column;
    int r = row;
    put(hits, c, r);
    for (int leg = 0; size - 2 * (leg / 2) > 0; ++leg)
        for (int i = 0; i < size - 2 * (leg / 2); ++i) {
            c += step_column[leg % 4];
            r += step_row[leg % 4];
            put(hits, c, r);
        }
    return hits;
}

Hits random_hits(Rng& rng, int column, int row, int width, int height, unsigned count)
{
    Hits hits;
    while (sorted_unique(hits).size() < count)
        for (unsigned i = 0; i < count; ++i)
            put(hits, column + static_cast<int>(rng.below(static_cast<uint64_t>(width))),
                row + static_cast<int>(rng.below(static_cast<uint64_t>(height))));
    hits = sorted_unique(hits);
    while (hits.size() > count)
        hits.erase(hits.begin() + static_cast<long>(rng.below(hits.size())));
    return hits;
}

unsigned regions_of(const Hits& hits)
{
    unsigned regions = 0;
    for (uint32_t address : hits)
        regions |= 1u << region_of(address);
    return regions;
}

// A random non-empty subset of the regions present
unsigned random_drop(Rng& rng, const Hits& hits)
{
    const unsigned present = regions_of(hits);
    unsigned drop = 0;
    while (!drop && present)
        drop = static_cast<unsigned>(rng.below(16)) & present;
    return drop;
}

// =============================================================================
// Groups
// =============================================================================

struct Group {
    std::string name;
    std::vector<Plane> planes;
    bool hold = false;
    bool slow = true;    // also run at lane_ready 5 %
    bool timed = false;  // cycles printed at full rate
};

Group boundary_group()
{
    Group group{"single hits and pairs at corners and boundaries", {}};
    const int columns[] = {0, 1, 254, 255, 256, 257, 510, 511, 512, 513, 766, 767, 768, 769, 1022, 1023};
    const int rows[] = {0, 1, 255, 256, 510, 511};
    for (int column : columns)
        for (int row : rows) {
            Hits hits;
            put(hits, column, row);
            group.planes.push_back({"single hit (" + std::to_string(column) + ", " + std::to_string(row) + ")", hits});
        }

    for (int boundary = 256; boundary < 1024; boundary += 256)
        for (int row : {0, 1, 200, 510, 511})
            for (int shift : {-2, -1, 0, 1, 2}) {
                Hits pair;
                put(pair, boundary - 1, row);
                put(pair, boundary, row + shift);
                if (pair.size() == 2)
                    group.planes.push_back({"pair across column " + std::to_string(boundary) + ", row " +
                                                std::to_string(row) + ", row shift " + std::to_string(shift),
                                            pair});
                Hits gap;
                put(gap, boundary - 2 + (shift & 1), row);
                put(gap, boundary + (shift & 1), row + shift);
                group.planes.push_back({"pair one column apart near " + std::to_string(boundary), gap});
            }

    // consecutive plane addresses that do not touch
    for (int column : {0, 100, 255, 511, 766, 767, 1022}) {
        Hits wrap;
        put(wrap, column, 511);
        put(wrap, column + 1, 0);
        group.planes.push_back({"row 511 of column " + std::to_string(column) + " and row 0 of the next", wrap});
        Hits runs = block(column, 500, 1, 12);
        append(runs, block(column + 1, 0, 1, 6));
        group.planes.push_back({"column " + std::to_string(column) + " top and next column bottom", runs});
    }

    Hits corners;
    for (int column : {0, 1023})
        for (int row : {0, 511})
            put(corners, column, row);
    group.planes.push_back({"four plane corners", corners});

    Hits region_corners;
    for (int region = 0; region < 4; ++region)
        for (int column : {region * 256, region * 256 + 255})
            for (int row : {0, 511})
                put(region_corners, column, row);
    group.planes.push_back({"every region corner", region_corners});

    Hits boundary_columns;
    for (int column : columns)
        for (int row : rows)
            put(boundary_columns, column, row);
    group.planes.push_back({"every boundary hit at once", boundary_columns});
    return group;
}

Group region_set_group(Rng& rng)
{
    Group group{"every set of regions", {}};
    for (unsigned mask = 1; mask < 16; ++mask)
        for (int i = 0; i < 4; ++i) {
            Hits hits;
            for (unsigned region = 0; region < 4; ++region)
                if (bit(mask, region)) {
                    const unsigned clusters = 1 + static_cast<unsigned>(rng.below(4));
                    for (unsigned c = 0; c < clusters; ++c) {
                        const int column = static_cast<int>(region * 256 + 2 + rng.below(252));
                        append(hits, grown(rng, column, static_cast<int>(rng.below(kRows)), cluster_size(rng)));
                    }
                }
            group.planes.push_back({"regions " + std::to_string(mask), hits});
        }
    return group;
}

Group straddling_group(Rng& rng)
{
    Group group{"clusters straddling region boundaries", {}};
    for (int i = 0; i < 150; ++i) {
        Hits hits;
        const unsigned clusters = 2 + static_cast<unsigned>(rng.below(5));
        for (unsigned c = 0; c < clusters; ++c)
            append(hits, grown(rng, boundary_column(rng), static_cast<int>(rng.below(kRows)), 1 + rng.below(9)));
        group.planes.push_back({"straddling clusters " + std::to_string(i), hits});
    }
    return group;
}

Group dropped_group(Rng& rng)
{
    Group group{"dropped fragments", {}};
    for (int i = 0; i < 120; ++i) {
        Hits hits;
        const unsigned clusters = 1 + static_cast<unsigned>(rng.below(9));
        for (unsigned c = 0; c < clusters; ++c) {
            const int column = rng.below(3) ? static_cast<int>(rng.below(kColumns)) : boundary_column(rng);
            append(hits, grown(rng, column, static_cast<int>(rng.below(kRows)), cluster_size(rng)));
        }
        group.planes.push_back({"dropped regions " + std::to_string(i), hits, random_drop(rng, hits)});
    }
    for (unsigned drop : {1u, 2u, 3u, 6u, 15u}) {
        Hits straddle = block(250, 300, 12, 3);
        append(straddle, block(506, 100, 12, 3));
        append(straddle, block(763, 7, 10, 10));
        group.planes.push_back({"blocks on every boundary, drop " + std::to_string(drop), straddle, drop});
    }
    return group;
}

// Events whose only fragment is dropped, one region after another, then a
// kept event, each run starting on an idle path
std::vector<Group> dropped_run_groups()
{
    std::vector<Group> groups;
    for (unsigned run = 1; run <= 4; ++run)
        for (unsigned first = 0; first < 4; ++first) {
            const std::string name =
                "run of " + std::to_string(run) + " dropped-only events from region " + std::to_string(first);
            Group group{name, {}};
            for (unsigned i = 0; i < run; ++i) {
                const unsigned region = (first + i) % 4;
                Hits hits;
                put(hits, static_cast<int>(region * 256 + 10 + i), static_cast<int>(20 * i));
                group.planes.push_back({name + ", event " + std::to_string(i), hits, 1u << region});
            }
            Hits kept;
            put(kept, static_cast<int>(((first + run) % 4) * 256 + 100), 50);
            group.planes.push_back({name + ", kept event", kept});
            groups.push_back(group);
        }
    return groups;
}

Group shape_group()
{
    Group group{"shapes", {}};
    const Opening openings[] = {Opening::up, Opening::down, Opening::left, Opening::right};
    for (Opening opening : openings) {
        const std::string name = opening_name(opening);
        group.planes.push_back({"U " + name + " inside region 1", u_shape(300, 50, 40, 30, opening)});
        group.planes.push_back({"U " + name + " across column 256", u_shape(240, 200, 40, 60, opening)});
        group.planes.push_back({"U " + name + " across three boundaries", u_shape(200, 400, 620, 20, opening)});
        group.planes.push_back({"U " + name + " at the plane edges", u_shape(0, 0, 1024, 512, opening)});
        group.planes.push_back({"narrow U " + name, u_shape(510, 10, 3, 3, opening)});

        Hits nested;
        for (int i = 0; i < 6; ++i)
            append(nested, u_shape(230 + 4 * i, 100 + 4 * i, 60 - 8 * i, 60 - 8 * i, opening));
        group.planes.push_back({"nested U " + name + " across column 256", nested});

        group.planes.push_back({"comb " + name + ", pitch 2", comb(100, 50, 40, 40, 2, opening)});
        group.planes.push_back({"comb " + name + ", pitch 3, across column 512", comb(480, 300, 64, 50, 3, opening)});
        group.planes.push_back({"comb " + name + ", pitch 4, across all regions", comb(0, 10, 1024, 9, 4, opening)});
        group.planes.push_back({"comb " + name + ", pitch 2, on column 768", comb(760, 0, 16, 512, 2, opening)});
    }

    Hits merge_late;
    for (int row = 0; row < 400; row += 2)
        append(merge_late, block(251, row, 5, 1));
    append(merge_late, block(256, 0, 1, 399));
    group.planes.push_back({"200 teeth in region 0 joined in region 1", merge_late});

    Hits merge_last;
    for (int row = 0; row < 6; row += 2)
        append(merge_last, block(0, row, 1024, 1));
    append(merge_last, block(1023, 0, 1, 5));
    group.planes.push_back({"three rows across the plane joined at column 1023", merge_last});

    for (int cell : {1, 2, 3}) {
        group.planes.push_back({"checkerboard, cell " + std::to_string(cell), checkerboard(20, 20, 30, 30, cell)});
        group.planes.push_back({"checkerboard across column 256, cell " + std::to_string(cell),
                                checkerboard(236, 100, 40, 24, cell)});
        group.planes.push_back({"checkerboard across all regions, cell " + std::to_string(cell),
                                checkerboard(0, 300, 1024, 2, cell)});
    }
    group.planes.push_back({"grid of isolated hits across column 512", grid(500, 0, 24, 64, 2)});

    for (int rise : {1, 2, 3, -1, -2, -3})
        for (int run : {1, 2, 5}) {
            const int row = rise > 0 ? 10 : 500;
            group.planes.push_back({"staircase run " + std::to_string(run) + " rise " + std::to_string(rise),
                                    staircase(240, row, 40, run, rise)});
        }
    group.planes.push_back({"staircase through all regions", staircase(0, 0, 255, 4, 2)});

    for (int slope : {1, -1, 2, -2}) {
        const int row = slope > 0 ? 0 : 511;
        group.planes.push_back({"diagonal chain slope " + std::to_string(slope) + " across column 256",
                                diagonal(200, row, 200, slope)});
    }
    group.planes.push_back({"diagonal chain across the plane", zigzag_chain(0, 0, 1024, 512)});
    group.planes.push_back({"two touching diagonal chains", [] {
                                Hits hits = diagonal(250, 100, 20, 1);
                                append(hits, diagonal(249, 101, 20, 1));
                                return hits;
                            }()});
    group.planes.push_back({"two diagonal chains, one row apart", [] {
                                Hits hits = diagonal(250, 100, 20, 1);
                                append(hits, diagonal(250, 102, 20, 1));
                                return hits;
                            }()});
    group.planes.push_back({"crossing diagonals", [] {
                                Hits hits = diagonal(246, 100, 20, 1);
                                append(hits, diagonal(246, 119, 20, -1));
                                return hits;
                            }()});
    group.planes.push_back({"spiral", spiral(230, 200, 50)});
    group.planes.push_back({"interleaved bars", [] {
                                Hits hits = block(250, 0, 12, 4);
                                append(hits, block(250, 100, 12, 4));
                                append(hits, block(250, 200, 12, 4));
                                return hits;
                            }()});
    return group;
}

Group traffic_group(Profile profile, double mu, size_t count, unsigned drop_percent, uint64_t seed)
{
    TrafficConfig config;
    config.profile = profile;
    config.mu = mu;
    config.seed = seed;
    TrafficGenerator traffic(config);
    Rng rng(seed + 1);
    char name[96];
    std::snprintf(name, sizeof name, "traffic, %s, mu %.1f", profile_name(profile), mu);
    Group group{name, {}};
    group.slow = false;
    while (group.planes.size() < count) {
        const Crossing crossing = traffic.next();
        for (unsigned plane = 0; plane < kPlanes && group.planes.size() < count; ++plane) {
            const Hits& hits = crossing.planes[plane];
            if (hits.empty())
                continue;
            unsigned drop = 0;
            for (unsigned region = 0; region < 4; ++region)
                if (rng.below(100) < drop_percent)
                    drop |= 1u << region;
            group.planes.push_back({std::string(name) + ", crossing " + std::to_string(crossing.number) + " plane " +
                                        std::to_string(plane),
                                    hits, drop});
        }
    }
    return group;
}

Group full_group(Rng& rng)
{
    Group group{"full regions", {}};
    group.slow = false;
    for (int region = 0; region < 4; ++region) {
        const int base = region * 256;
        const std::string suffix = ", region " + std::to_string(region);
        group.planes.push_back({"32 x 32 block" + suffix, block(base + 100, 200, 32, 32)});
        group.planes.push_back({"two full-height columns" + suffix, block(base + 254 * (region & 1), 0, 2, 512)});
        group.planes.push_back({"1,024 isolated hits" + suffix, grid(base, 0, 256, 16, 2)});
        group.planes.push_back({"1,024 random hits" + suffix, random_hits(rng, base, 0, 256, 512, 1024)});
        group.planes.push_back({"48 x 48 block, truncated" + suffix, block(base + 50, 50, 48, 48)});
    }

    Hits blocks;
    for (int region = 0; region < 4; ++region)
        append(blocks, block(region * 256 + 3, 11, 32, 32));
    group.planes.push_back({"four 32 x 32 blocks", blocks});
    group.planes.push_back({"4 x 1,024 hits, one band across the plane", block(0, 100, 1024, 4)});
    group.planes.push_back({"4 x 1,024 isolated hits", grid(0, 0, 1024, 16, 2)});
    group.planes.push_back({"4 x 1,024 checkerboard hits, one cluster", checkerboard(0, 0, 1024, 8, 1)});
    Hits random_all;
    for (int region = 0; region < 4; ++region)
        append(random_all, random_hits(rng, region * 256, 0, 256, 512, 1024));
    group.planes.push_back({"4 x 1,024 random hits", random_all});
    Hits columns;
    for (int column : {255, 256, 511, 512, 767, 768})
        append(columns, block(column, 0, 1, 512));
    group.planes.push_back({"full-height columns on every boundary", columns});
    group.planes.push_back({"4 x 1,024 hits, regions 1 and 2 dropped", block(0, 300, 1024, 4), 6});
    group.planes.push_back({"4 x 1,600 hits, truncated", block(0, 0, 1024, 6)});
    Hits steps = block(0, 200, 1024, 3);
    for (int column : {1000, 1010, 1023})
        put(steps, column, 400);
    group.planes.push_back({"band of 3,072 hits, then steps of about 3,000", steps});
    return group;
}

// The largest event of the record layout, as the top-level testbench sends
// it: four isolated hits in every column, rows 127 or 125 plus 128 k, so that
// every region tree has its most codes and each column four runs
Group largest_group()
{
    Group group{"largest region trees", {}};
    group.timed = true;
    Hits hits;
    for (int region = 0; region < 4; ++region)
        for (int h = 0; h < 1024; ++h) {
            const int column = h / 4;
            put(hits, region * 256 + column, 128 * (h % 4) + (column % 2 ? 125 : 127));
        }
    group.planes.push_back({"4 x 1,024 isolated hits, four per column", hits});
    group.planes.push_back({"the same, second event", hits});
    return group;
}

// Eight fragments per buffer before the first claim, 1,024 hits in all
Group held_group()
{
    Group group{"eight fragments held before any claim", {}};
    group.hold = true;
    for (int event = 0; event < 8; ++event) {
        Hits hits;
        for (int region = 0; region < 4; ++region)
            append(hits, block(region * 256 + 8 * event, 0, 1, 128));
        group.planes.push_back({"held fragment " + std::to_string(event), hits});
    }
    return group;
}

}  // namespace

// =============================================================================
// Main
// =============================================================================

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Rng rng(4711);

    std::vector<Group> groups;
    groups.push_back(boundary_group());
    groups.push_back(region_set_group(rng));
    groups.push_back(straddling_group(rng));
    groups.push_back(dropped_group(rng));
    for (const Group& group : dropped_run_groups())
        groups.push_back(group);
    groups.push_back(shape_group());
    groups.push_back(full_group(rng));
    groups.push_back(largest_group());
    groups.push_back(held_group());
    groups.push_back(traffic_group(Profile::reference, 1.0, 200, 0, 11));
    groups.push_back(traffic_group(Profile::reference, 6.0, 300, 5, 12));
    groups.push_back(traffic_group(Profile::high_multiplicity, 2.0, 60, 5, 13));
    groups.push_back(traffic_group(Profile::dense, 2.0, 60, 5, 14));

    // Model cluster lists cover every hit once
    for (const Group& group : groups)
        for (const Plane& plane : group.planes) {
            const Hits hits = sorted_unique(plane.hits);
            const std::vector<Cluster> clusters = label_clusters(hits).clusters;
            uint64_t total = 0;
            for (const Cluster& cluster : clusters)
                total += cluster.count;
            check(total == hits.size() && (clusters.empty() || clusters.front().first == 0),
                  "%s: model cluster list does not cover the plane", plane.name.c_str());
        }

    const Pacing pacings[] = {
        {"full rate", 100, 100, 100, 100, 100, 0},
        {"random gaps", 60, 50, 60, 50, 70, 10},
        {"lane_ready 20 %", 90, 80, 80, 90, 20, 5},
        {"slow decoders, single hits", 30, 0, 100, 100, 90, 0},
        {"lane_ready 5 %", 100, 100, 100, 100, 5, 0},
    };

    Bench bench;
    unsigned timeouts = 0;
    for (const Pacing& pacing : pacings) {
        const uint64_t begin = bench.cycles();
        uint64_t events = 0;
        for (const Group& group : groups) {
            if (pacing.ready < 10 && !group.slow)
                continue;
            bench.pacing = pacing;
            uint64_t hits = 0;
            for (const Plane& plane : group.planes)
                hits += bench.add(plane);
            if (group.hold)
                bench.hold_claims();
            events += group.planes.size();
            const uint64_t slowest = std::min({pacing.decoder, pacing.ready, pacing.work, pacing.claim});
            const uint64_t limit = (20000 + 400 * group.planes.size() + 8 * hits) * 100 / slowest;
            const uint64_t group_begin = bench.cycles();
            timeouts += !bench.run(limit, group.name + ", " + pacing.name);
            if (group.timed && pacing.ready == 100 && pacing.work == 100)
                std::printf("%s, %s: %llu cycles for %zu planes\n", group.name.c_str(), pacing.name,
                            static_cast<unsigned long long>(bench.cycles() - group_begin), group.planes.size());
        }
        std::printf("%-28s %6llu planes %9llu cycles\n", pacing.name, static_cast<unsigned long long>(events),
                    static_cast<unsigned long long>(bench.cycles() - begin));
    }
    if (timeouts)
        std::printf("%u groups timed out, the path was reset after each\n", timeouts);

    check(bench.rate_checks > 0, "no read port rate was measured");
    check(bench.losses_open > 0, "next_lost was never expected high");
    for (unsigned direction = 0; direction < 2; ++direction) {
        const char* port = direction ? "backward" : "forward";
        const Bench::Ends& ends = bench.ends[direction];
        check(ends.single && ends.odd && ends.even && ends.full,
              "%s port: last-beat mark not checked on every kind of fragment end", port);
        std::printf("%s port, last-beat mark checked at %llu one-hit, %llu odd, %llu even and %llu 1,024-hit ends\n",
                    port, static_cast<unsigned long long>(ends.single), static_cast<unsigned long long>(ends.odd),
                    static_cast<unsigned long long>(ends.even), static_cast<unsigned long long>(ends.full));
    }
    std::printf("%llu hits sent, %llu lane words checked, %llu port rates measured, %llu cycles with next_lost expected\n",
                static_cast<unsigned long long>(bench.hits_sent), static_cast<unsigned long long>(bench.words_checked),
                static_cast<unsigned long long>(bench.rate_checks), static_cast<unsigned long long>(bench.losses_open));
    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed ? 1 : 0;
}
